#!/usr/bin/env python3
# ==========================================================================
# gds_digest.py  SHA-256 of a GDS with its time stamps cleared
# ==========================================================================
# The stream writer stamps the library and every structure with the time it
# ran, so two builds of one layout differ in those fields alone. The digest
# clears the twelve date words of each BGNLIB and BGNSTR record and hashes
# the rest of the stream unchanged.

import argparse
import hashlib
import pathlib
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def digest(path):
    data = bytearray(path.read_bytes())
    offset = 0
    stamps = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError("record header cut off at byte %d" % offset)
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length == 0 and ended:
            break
        if length < 4 or offset + length > len(data):
            raise ValueError("record of length %d at byte %d" % (length, offset))
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError("date record of length %d at byte %d" % (length, offset))
            data[offset + 4:offset + 28] = bytes(24)
            stamps += 1
        if kind == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ValueError("no ENDLIB record")
    return hashlib.sha256(bytes(data)).hexdigest(), stamps


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of GDS files with their time stamps cleared.")
    parser.add_argument("gds", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    status = 0
    for path in args.gds:
        try:
            value, stamps = digest(path)
        except (OSError, ValueError) as error:
            print("gds_digest FAIL: %s: %s" % (path, error))
            status = 1
            continue
        print("%s  %s  (%d time stamps cleared)" % (value, path, stamps))
    return status


if __name__ == "__main__":
    sys.exit(main())
