#!/usr/bin/env python3
# ==========================================================================
# release_start.py  Release tree export and start database check
# ==========================================================================
"""Export a released commit from the project's history into a folder, or
compare the final DEFs of a build with the SHA-256 sums of the release."""

import argparse
import hashlib
import pathlib
import shutil
import subprocess
import sys
import tarfile
import io


def export(commit, folder):
    known = subprocess.run(["git", "cat-file", "-e", commit + "^{commit}"], capture_output=True)
    if known.returncode != 0:
        raise SystemExit("release_start: commit %s is not in this repository's history" % commit)
    archive = subprocess.run(["git", "archive", "--format=tar", commit], capture_output=True)
    if archive.returncode != 0:
        raise SystemExit("release_start: git archive of %s failed: %s" % (commit, archive.stderr.decode()))
    folder = pathlib.Path(folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    with tarfile.open(fileobj=io.BytesIO(archive.stdout)) as tar:
        tar.extractall(folder)
    (folder / ".commit").write_text(commit + "\n")
    print("release_start: %s exported to %s" % (commit, folder))


def read_sums(path):
    sums = {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or len(words[0]) != 64:
            raise SystemExit("release_start: cannot read %r in %s" % (line, path))
        sums[words[1]] = words[0]
    if not sums:
        raise SystemExit("release_start: %s holds no sum" % path)
    return sums


def check(sums_path, defs):
    sums = read_sums(sums_path)
    failed = False
    for entry in defs:
        level, _, path = entry.partition("=")
        if level not in sums:
            print("release_start: no sum for %s" % level)
            failed = True
            continue
        try:
            digest = hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
        except OSError as error:
            print("release_start: %s: cannot read %s (%s)" % (level, path, error))
            failed = True
            continue
        if digest != sums[level]:
            print("release_start: %s: %s has SHA-256 %s, the release has %s" % (level, path, digest, sums[level]))
            failed = True
        else:
            print("release_start: %s: %s matches the release" % (level, path))
    if failed:
        raise SystemExit("release_start: the start does not match the release")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    exporting = commands.add_parser("export")
    exporting.add_argument("--commit", required=True)
    exporting.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--sums", required=True)
    checking.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=PATH")
    args = parser.parse_args()
    if args.command == "export":
        export(args.commit, args.out)
    else:
        check(args.sums, args.defs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
