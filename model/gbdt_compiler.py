#!/usr/bin/env python3
# ==========================================================================
# gbdt_compiler.py  Model compiler for the scoring tiles
# ==========================================================================

import argparse
import json
import sys

import gbdt_model as gm

BANKS = 4
REGION = 64                      # node addresses given to each tree
COLD_LEVELS = (2, 3, 4, 5)


def level_of(index):
    return (index + 1).bit_length() - 1


# --------------------------------------------------------------------------
# Visit frequency
# --------------------------------------------------------------------------

def visit_counts(tree, sample):
    counts = [0] * (gm.SPLITS + gm.LEAVES)
    for features in sample:
        for index in tree.path(features):
            counts[index] += 1
    return counts


# --------------------------------------------------------------------------
# Bank placement
# --------------------------------------------------------------------------

def pair_banks(pointer):
    return pointer % BANKS, (pointer + 1) % BANKS


def placement_cost(mode, add, level_load, tile_load):
    level_cost = sum((level_load[b] + add[b]) ** 2 for b in range(BANKS))
    tile_cost = sum((tile_load[b] + add[b]) ** 2 for b in range(BANKS))
    if mode == "worst":
        return -tile_cost
    return level_cost + tile_cost


def place_tree(tree_index, pairs, mode, tile_load, phases):
    """pairs: (parent, level, left weight, right weight), hottest first.
    Returns {parent: pointer} or None when the region fragments."""
    base = REGION * tree_index
    free = set(range(base, base + REGION))
    level_load = {level: [0] * BANKS for level in COLD_LEVELS}
    trial_load = list(tile_load)
    pointers = {}
    for parent, level, left, right in pairs:
        best = None
        for phase in phases:
            pointer = next((p for p in range(base + phase, base + REGION - 1, BANKS)
                            if p in free and p + 1 in free), None)
            if pointer is None:
                continue
            add = [0] * BANKS
            left_bank, right_bank = pair_banks(pointer)
            add[left_bank] += left
            add[right_bank] += right
            cost = placement_cost(mode, add, level_load[level], trial_load)
            if best is None or (cost, pointer) < (best[0], best[1]):
                best = (cost, pointer, add)
        if best is None:
            return None
        _, pointer, add = best
        free -= {pointer, pointer + 1}
        for bank in range(BANKS):
            level_load[level][bank] += add[bank]
            trial_load[bank] += add[bank]
        pointers[parent] = pointer
    tile_load[:] = trial_load
    return pointers


# --------------------------------------------------------------------------
# Tile layout
# --------------------------------------------------------------------------

def compile_tile(trees, sample, mode="balanced"):
    assert mode in ("balanced", "worst")
    assert len(trees) <= gm.HOT_WORDS // 4
    image = gm.TileImage()
    tile_load = [0] * BANKS
    level_access = []

    for tree_index, tree in enumerate(trees):
        counts = visit_counts(tree, sample)

        # Child pairs of levels 2 to 5, hottest parent first
        pairs = []
        for parent in range(1, 31):
            pairs.append((parent, level_of(2 * parent + 1),
                          counts[2 * parent + 1], counts[2 * parent + 2]))
        pairs.sort(key=lambda pair: (-(pair[2] + pair[3]), pair[1], pair[0]))
        pointers = place_tree(tree_index, pairs, mode, tile_load, range(BANKS))
        if pointers is None:
            pointers = place_tree(tree_index, pairs, mode, tile_load, (0, 2))
        assert pointers is not None

        # Leaf pairs, hottest first
        leaf_parents = sorted(range(31, 63), key=lambda parent: (-counts[parent], parent))
        leaf_pair = {parent: 32 * tree_index + rank
                     for rank, parent in enumerate(leaf_parents)}

        # Hot tier
        base = 4 * tree_index
        image.hot[base + 0] = tree.split_record(0)
        image.hot[base + 1] = tree.split_record(1, pointers[1])
        image.hot[base + 2] = tree.split_record(2, pointers[2])

        # Node banks
        for parent, pointer in pointers.items():
            for side in (0, 1):
                child = 2 * parent + 1 + side
                if child < 31:
                    child_pointer = pointers[child]
                else:
                    child_pointer = leaf_pair[child]
                image.node[pointer + side] = tree.split_record(child, child_pointer)

        # Leaf bank
        for parent, pair in leaf_pair.items():
            image.leaf[2 * pair] = tree.leaf[2 * parent + 1 - gm.SPLITS]
            image.leaf[2 * pair + 1] = tree.leaf[2 * parent + 2 - gm.SPLITS]

        # Bank access shares for the report
        for level in COLD_LEVELS:
            share = [0] * BANKS
            for parent, pointer in pointers.items():
                if level_of(2 * parent + 1) != level:
                    continue
                left_bank, right_bank = pair_banks(pointer)
                share[left_bank] += counts[2 * parent + 1]
                share[right_bank] += counts[2 * parent + 2]
            level_access.append([value / max(1, len(sample)) for value in share])

    return image, tile_stats(tile_load, level_access)


def tile_stats(tile_load, level_access):
    total = sum(tile_load) or 1
    share = [value / total for value in tile_load]
    # Chance that two steps of different documents meet on one bank,
    # averaged over all pairs of tree levels, and for equal tree levels
    mean = [sum(access[b] for access in level_access) / len(level_access)
            for b in range(BANKS)]
    across = sum(value * value for value in mean)
    same = sum(sum(value * value for value in access)
               for access in level_access) / len(level_access)
    return {"bank_share": share, "conflict_any": across, "conflict_same": same}


def compile_ensemble(ensemble, sample, mode="balanced"):
    images, stats = [], []
    for trees in ensemble:
        image, tile = compile_tile(trees, sample, mode)
        images.append(image)
        stats.append(tile)
    return images, stats


def check_layout(ensemble, images, documents):
    """Every document must score the same through the images as through
    the trees, tree by tree."""
    for number, features in enumerate(documents):
        for tile, trees in enumerate(ensemble):
            for tree_index, tree in enumerate(trees):
                expected = tree.evaluate(features)
                seen = images[tile].walk(tree_index, features)
                if seen != expected:
                    raise ValueError(f"layout check failed: document {number} "
                                     f"tile {tile} tree {tree_index} "
                                     f"leaf {seen} against {expected}")


# --------------------------------------------------------------------------
# Memory images
# --------------------------------------------------------------------------

def visited_words(images, documents, trees=gm.TREES):
    """Node addresses and leaf words that the documents reach, per tile."""
    visited = []
    for image in images:
        nodes, leaves = set(), set()
        for features in documents:
            for tree in range(trees):
                _, path, leaf = image.trace(tree, features)
                nodes.update(path)
                leaves.add(leaf // 4)
        visited.append((nodes, leaves))
    return visited


def write_sparse_hex(path, words, digits, banner):
    """words: {index: value}. A leading digit 1 marks a present word, and
    absent runs are skipped with address records."""
    with open(path, "w") as handle:
        handle.write(f"// {banner}\n")
        expected = None
        for index in sorted(words):
            if index != expected:
                handle.write(f"@{index:x}\n")
            handle.write(f"1{words[index]:0{digits}x}\n")
            expected = index + 1


def write_hex(path, words, digits, banner):
    with open(path, "w") as handle:
        handle.write(f"// {banner}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def node_words(images, depth):
    return [images[tile].node[address] or 0
            for tile in range(len(images)) for address in range(depth)]


def leaf_words(images, depth):
    return [images[tile].leaf_word(word) or 0
            for tile in range(len(images)) for word in range(depth)]


def hot_words(images):
    return [images[tile].hot[address] or 0
            for tile in range(len(images)) for address in range(gm.HOT_WORDS)]


def write_images(prefix, images, banner, node_depth=gm.NODE_WORDS,
                 leaf_depth=gm.LEAF_WORDS, leaf=True):
    write_hex(f"{prefix}_node.hex", node_words(images, node_depth), 8, banner)
    write_hex(f"{prefix}_hot.hex", hot_words(images), 8, banner)
    if leaf:
        write_hex(f"{prefix}_leaf.hex", leaf_words(images, leaf_depth), 16, banner)


def write_load_images(prefix, images, banner, visited=None, leaf=True):
    """Sparse images for a testbench load: every stored record, or with
    visited given, only the words that its documents reach. Tile t's words
    start at t x 1024 (node), t x 256 (leaf) and t x 64 (hot)."""
    node, leaf_word, hot = {}, {}, {}
    for tile, image in enumerate(images):
        for address in range(gm.NODE_WORDS):
            if image.node[address] is not None and (visited is None or address in visited[tile][0]):
                node[tile * gm.NODE_WORDS + address] = image.node[address]
        for word in range(gm.LEAF_WORDS):
            value = image.leaf_word(word)
            if value is not None and (visited is None or word in visited[tile][1]):
                leaf_word[tile * gm.LEAF_WORDS + word] = value
        for address in range(gm.HOT_WORDS):
            if image.hot[address] is not None:
                hot[tile * gm.HOT_WORDS + address] = image.hot[address]
    write_sparse_hex(f"{prefix}_node.hex", node, 8, banner)
    write_sparse_hex(f"{prefix}_hot.hex", hot, 8, banner)
    if leaf:
        write_sparse_hex(f"{prefix}_leaf.hex", leaf_word, 16, banner)


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(description="Lay a tree ensemble out into tile memory images.")
    parser.add_argument("--ensemble", required=True,
                        help="JSON: {\"tiles\": [[tree, ...], ...]}, tree = {feature, threshold, flag, leaf}")
    parser.add_argument("--sample", required=True,
                        help="JSON: list of documents, 256 bins each")
    parser.add_argument("--mode", choices=("balanced", "worst"), default="balanced")
    parser.add_argument("--out", required=True, help="prefix of the _node, _leaf and _hot files")
    args = parser.parse_args(argv)

    with open(args.ensemble) as handle:
        ensemble = [[gm.Tree.from_json(tree) for tree in tile]
                    for tile in json.load(handle)["tiles"]]
    with open(args.sample) as handle:
        sample = json.load(handle)

    images, stats = compile_ensemble(ensemble, sample, args.mode)
    check_layout(ensemble, images, sample)
    command = "python3 model/gbdt_compiler.py " + " ".join(argv)
    write_images(args.out, images, f"Generated by {command}")
    for tile, tile_stats_entry in enumerate(stats):
        share = " ".join(f"{value:.3f}" for value in tile_stats_entry["bank_share"])
        print(f"tile {tile}  banks {share}  conflict {tile_stats_entry['conflict_any']:.3f}"
              f"  same level {tile_stats_entry['conflict_same']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
