# ==========================================================================
# gbdt_model.py  Reference model of the scorer
# ==========================================================================

TILES = 8
TREES = 16
BEATS = 32
FEATURES = 256
DEPTH = 6
MISSING = 0xFF

NODE_WORDS = 1024
LEAF_WORDS = 256
HOT_WORDS = 64

SPACE_NODE = 0
SPACE_LEAF = 1
SPACE_HOT = 2

SPLITS = 2 ** DEPTH - 1
LEAVES = 2 ** DEPTH

# REVISION register fields
REVISION_MAJOR = 2
REVISION_MINOR = 0
REVISION_METAL_FIX = 0


# --------------------------------------------------------------------------
# Records
# --------------------------------------------------------------------------

def pack_record(feature, threshold, flag, pointer):
    assert 0 <= feature < 256 and 0 <= threshold < 256
    assert flag in (0, 1) and 0 <= pointer < 1024
    return feature | (threshold << 8) | (flag << 16) | (pointer << 17)


def unpack_record(word):
    return (word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 1,
            (word >> 17) & 0x3FF)


def go_right(features, record):
    feature, threshold, flag, _ = unpack_record(record)
    value = features[feature]
    if value == MISSING:
        return flag
    return 1 if value >= threshold else 0


def to_int32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# --------------------------------------------------------------------------
# Trees as the ensemble gives them
# --------------------------------------------------------------------------

class Tree:
    """Depth-6 tree in heap order: split i has children 2i+1 and 2i+2,
    and position 63+j is leaf j."""

    def __init__(self, feature, threshold, flag, leaf):
        assert len(feature) == SPLITS and len(leaf) == LEAVES
        self.feature = list(feature)
        self.threshold = list(threshold)
        self.flag = list(flag)
        self.leaf = list(leaf)

    def split_record(self, index, pointer=0):
        return pack_record(self.feature[index], self.threshold[index],
                           self.flag[index], pointer)

    def path(self, features):
        """Heap positions visited, root first, leaf position last."""
        index = 0
        visited = [0]
        while index < SPLITS:
            index = 2 * index + 1 + go_right(features, self.split_record(index))
            visited.append(index)
        return visited

    def evaluate(self, features):
        return self.leaf[self.path(features)[-1] - SPLITS]

    def to_json(self):
        return {"feature": self.feature, "threshold": self.threshold,
                "flag": self.flag, "leaf": self.leaf}

    @classmethod
    def from_json(cls, data):
        return cls(data["feature"], data["threshold"], data["flag"],
                   data["leaf"])


def ensemble_score(ensemble, features):
    """ensemble[tile][tree] -> Tree; int32 result."""
    total = 0
    for tile in ensemble:
        for tree in tile:
            total += tree.evaluate(features)
    return to_int32(total)


# --------------------------------------------------------------------------
# Tile memories and the walk of the interface specification
# --------------------------------------------------------------------------

class TileImage:
    def __init__(self):
        self.node = [None] * NODE_WORDS
        self.leaf = [None] * (4 * LEAF_WORDS)
        self.hot = [None] * HOT_WORDS

    def leaf_word(self, word):
        values = self.leaf[4 * word:4 * word + 4]
        if all(value is None for value in values):
            return None
        result = 0
        for lane, value in enumerate(values):
            result |= ((value or 0) & 0xFFFF) << (16 * lane)
        return result

    def trace(self, tree, features):
        """Walk one tree as specified: hot addresses, node addresses and
        leaf index that it reads."""
        base = 4 * tree
        d0 = go_right(features, self.hot[base])
        level1 = self.hot[base + 1 + d0]
        d1 = go_right(features, level1)
        address = (unpack_record(level1)[3] + d1) & 0x3FF
        nodes = []
        for _ in range(3):
            nodes.append(address)
            record = self.node[address]
            address = (unpack_record(record)[3] + go_right(features, record)) & 0x3FF
        nodes.append(address)
        record = self.node[address]
        # Leaf word is pointer[8:1], so leaf index bit 10 drops out
        leaf = (2 * unpack_record(record)[3] + go_right(features, record)) & 0x3FF
        return [base, base + 1 + d0], nodes, leaf

    def walk(self, tree, features):
        """Leaf value of one tree."""
        value = self.leaf[self.trace(tree, features)[2]]
        assert value is not None, "walk reached an unwritten leaf"
        return value

    def score(self, features, trees=TREES):
        return sum(self.walk(tree, features) for tree in range(trees))


def image_score(images, features, trees=TREES):
    return to_int32(sum(image.score(features, trees) for image in images))


# --------------------------------------------------------------------------
# Stream rules
# --------------------------------------------------------------------------

def doc_to_beats(features):
    beats = []
    for beat in range(BEATS):
        word = 0
        for byte in range(8):
            word |= features[8 * beat + byte] << (8 * byte)
        beats.append(word)
    return beats


def frame_document(beats):
    """Features the scorer takes from the beats of one document up to and
    including tlast, with the framing error flag."""
    taken = list(beats[:BEATS])
    error = len(beats) != BEATS
    while len(taken) < BEATS:
        taken.append(0xFFFFFFFFFFFFFFFF)
    features = []
    for word in taken:
        for byte in range(8):
            features.append((word >> (8 * byte)) & 0xFF)
    return features, error


def result_word(score, tag, error):
    return (score & 0xFFFFFFFF) | ((tag & 0xFFFF) << 32) | (int(error) << 48)


def revision_word(major=REVISION_MAJOR, minor=REVISION_MINOR, metal_fix=REVISION_METAL_FIX):
    assert 0 <= major < 256 and 0 <= minor < 256 and 0 <= metal_fix < 256
    return (major << 16) | (minor << 8) | metal_fix
