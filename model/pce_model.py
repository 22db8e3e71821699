from collections import namedtuple
from bisect import bisect_left

# KEY LAYOUT
FIELDS = ((127, 96), (95, 64), (63, 48), (47, 32), (31, 24), (23, 18), (17, 6), (5, 0))
SRC_ADDR, DST_ADDR, SRC_PORT, DST_PORT, PROTOCOL, DSCP, VLAN, INGRESS_PORT = range(8)

# TABLE GEOMETRY
BANKS = 8
ROWS = 256
ROOTS = 64
SPLITS = 7
EXACT_LIMIT = 64

# Protocol is eight bits wide, so a threshold above 0xFF sends every key left.
ALWAYS_LEFT = (PROTOCOL, 0xFFFFFFFF)

Rule = namedtuple("Rule", "low high")
Result = namedtuple("Result", "hit depth_error slot")
MISS = Result(0, 0, 0)
DEPTH_ERROR = Result(0, 1, 0)


class CompileError(Exception):
    pass


class ImageError(Exception):
    pass


def field_max(field):
    msb, lsb = FIELDS[field]
    return (1 << (msb - lsb + 1)) - 1


def field_value(word, field):
    msb, lsb = FIELDS[field]
    return (word >> lsb) & field_max(field)


def pack(values):
    word = 0
    for field, value in enumerate(values):
        assert 0 <= value <= field_max(field)
        word |= value << FIELDS[field][1]
    return word


def unpack(word):
    return tuple(field_value(word, field) for field in range(8))


def rule_matches(rule, values):
    return all(rule.low[f] <= values[f] <= rule.high[f] for f in range(8))


def linear_search(rules, key):
    values = unpack(key)
    for index, rule in enumerate(rules):
        if rule_matches(rule, values):
            return index
    return None


# NODE WORD
def encode_node(splits, base, leaf):
    assert len(splits) == SPLITS and 0 <= base < ROWS
    word = 0
    for k, (field, threshold) in enumerate(splits):
        word |= (threshold & 0xFFFFFFFF) << (35 * k)
        word |= field << (35 * k + 32)
    word |= base << 245
    word |= int(leaf) << 253
    return word


def decode_node(word):
    splits = [((word >> (35 * k + 32)) & 7, (word >> (35 * k)) & 0xFFFFFFFF) for k in range(SPLITS)]
    return splits, (word >> 245) & 0xFF, (word >> 253) & 1


def split_path(splits, values):
    def decide(n):
        field, threshold = splits[n]
        return int(values[field] >= threshold)
    d0 = decide(0)
    d1 = decide(1 + d0)
    d2 = decide(3 + 2 * d0 + d1)
    return 4 * d0 + 2 * d1 + d2


# UNUSED ENTRY
UNUSED_LOW = pack([0, 0, 0, 0, 0xFF, 0, 0, 0])
UNUSED_HIGH = pack([field_max(f) if f != PROTOCOL else 0 for f in range(8)])


# IMAGE
class Image:
    def __init__(self, rules_per_leaf=4):
        assert rules_per_leaf in (3, 4)
        self.rules_per_leaf = rules_per_leaf
        self.rows = {}
        self.order = []

    def write(self, bank, macro, row, data):
        assert 0 <= bank < BANKS and 0 <= macro < 2 + 2 * self.rules_per_leaf and 0 <= row < ROWS
        assert 0 <= data < 1 << 128
        address = (bank, macro, row)
        if address not in self.rows:
            self.order.append(address)
        self.rows[address] = data

    def write_node(self, bank, index, word):
        self.write(bank, 0, index, word & ((1 << 128) - 1))
        self.write(bank, 1, index, word >> 128)

    def write_bucket(self, bank, index, entries):
        assert len(entries) <= self.rules_per_leaf
        for r in range(self.rules_per_leaf):
            if r < len(entries):
                low, high = pack(entries[r].low), pack(entries[r].high)
            else:
                low, high = UNUSED_LOW, UNUSED_HIGH
            self.write(bank, 2 + 2 * r, index, low)
            self.write(bank, 3 + 2 * r, index, high)

    def read(self, bank, macro, row, touched=None):
        if touched is not None:
            touched.add((bank, macro, row))
        try:
            return self.rows[(bank, macro, row)]
        except KeyError:
            raise ImageError("bank %d macro %d row %d read before it was written" % (bank, macro, row))

    def writes(self):
        return [(bank, macro, row, self.rows[(bank, macro, row)]) for bank, macro, row in self.order]

    def subset(self, addresses):
        part = Image(self.rules_per_leaf)
        for address in self.order:
            if address in addresses:
                part.write(*address, self.rows[address])
        return part

    def copy(self):
        return self.subset(set(self.order))


# HARDWARE WALK
def walk(image, key, touched=None):
    values = unpack(key)
    node = key & 0x3F
    for bank in range(BANKS):
        word = image.read(bank, 0, node, touched) | image.read(bank, 1, node, touched) << 128
        splits, base, leaf = decode_node(word)
        child = (base + split_path(splits, values)) % ROWS
        if not leaf:
            node = child
            continue
        found = None
        for r in range(image.rules_per_leaf):
            low = unpack(image.read(bank, 2 + 2 * r, child, touched))
            high = unpack(image.read(bank, 3 + 2 * r, child, touched))
            if found is None and all(low[f] <= values[f] <= high[f] for f in range(8)):
                found = r
        if found is None:
            return MISS
        return Result(1, 0, bank << 10 | child << 2 | found)
    return DEPTH_ERROR


# REGIONS
def full_region():
    return tuple((0, field_max(f)) for f in range(8))


def overlaps(rule, region):
    return all(rule.low[f] <= region[f][1] and rule.high[f] >= region[f][0] for f in range(8))


def covers(rule, region):
    return all(rule.low[f] <= region[f][0] and rule.high[f] >= region[f][1] for f in range(8))


def prune(rules, ids, region):
    # Every rule after one that covers the whole region is shadowed inside it.
    kept = []
    for i in ids:
        if overlaps(rules[i], region):
            kept.append(i)
            if covers(rules[i], region):
                break
    return tuple(kept)


def cut(region, field, threshold):
    low, high = region[field]
    left = region[:field] + ((low, threshold - 1),) + region[field + 1:]
    right = region[:field] + ((threshold, high),) + region[field + 1:]
    return left, right


def choose_split(rules, ids, region, balanced=False):
    # Large sets are halved on the raw bound counts. Small sets are split for the least replication, counted
    # after pruning, because there a cut often leaves a side that one rule covers.
    exact = len(ids) <= EXACT_LIMIT
    best = None
    for field in range(8):
        region_low, region_high = region[field]
        if region_low == region_high:
            continue
        lows = sorted(rules[i].low[field] for i in ids)
        highs = sorted(rules[i].high[field] for i in ids)
        candidates = {v for v in lows if region_low < v <= region_high}
        candidates |= {v + 1 for v in highs if region_low < v + 1 <= region_high}
        for threshold in sorted(candidates):
            if exact:
                left_region, right_region = cut(region, field, threshold)
                left = len(prune(rules, ids, left_region))
                right = len(prune(rules, ids, right_region))
                cost = (left + right, max(left, right), field, threshold)
                if balanced:
                    cost = (max(left, right), left + right, field, threshold)
            else:
                left = bisect_left(lows, threshold)
                right = len(highs) - bisect_left(highs, threshold)
                cost = (max(left, right), left + right, field, threshold)
            if best is None or cost < best:
                best = cost
    if best is None:
        raise CompileError("no split separates rules %s" % (ids,))
    return best[2], best[3]


# LOGICAL TREE
class Leaf:
    def __init__(self, ids):
        self.ids = ids


class Subtree:
    def __init__(self, splits, children):
        self.splits = splits
        self.children = children

    def reachable(self):
        return [path for path in range(8) if self.children[path] is not None]

    def is_leaf(self):
        return all(isinstance(self.children[p], Leaf) for p in self.reachable())


class Builder:
    def __init__(self, rules, rules_per_leaf=4):
        if rules_per_leaf not in (3, 4):
            raise CompileError("RULES_PER_LEAF must be 3 or 4")
        self.rules = list(rules)
        self.rules_per_leaf = rules_per_leaf
        self.memo = {}

    def splits(self, ids, region, balanced):
        splits = [ALWAYS_LEFT] * SPLITS
        groups = [None] * 8

        def grow(position, level, ids, region, path):
            if level == 3 or len(ids) <= self.rules_per_leaf:
                groups[path << (3 - level)] = (ids, region)
                return
            field, threshold = choose_split(self.rules, ids, region, balanced)
            splits[position] = (field, threshold)
            left, right = cut(region, field, threshold)
            grow(2 * position + 1, level + 1, prune(self.rules, ids, left), left, path << 1)
            grow(2 * position + 2, level + 1, prune(self.rules, ids, right), right, path << 1 | 1)

        grow(0, 0, ids, region, 0)
        return splits, groups

    def subtree(self, ids, region, bank):
        signature = (ids, region, bank)
        if signature in self.memo:
            return self.memo[signature]

        # A set that balanced cuts can finish in this bank saves a bank of node rows.
        splits, groups = self.splits(ids, region, False)
        if len(ids) <= 8 * self.rules_per_leaf and any(g and len(g[0]) > self.rules_per_leaf for g in groups):
            balanced_splits, balanced_groups = self.splits(ids, region, True)
            if all(g is None or len(g[0]) <= self.rules_per_leaf for g in balanced_groups):
                splits, groups = balanced_splits, balanced_groups

        children = [None] * 8
        for path, group in enumerate(groups):
            if group is None:
                continue
            ids, region = group
            if len(ids) <= self.rules_per_leaf:
                children[path] = Leaf(ids)
            elif bank == BANKS - 1:
                raise CompileError("rules %s still need splitting after bank 7 (more than 24 levels)" % (ids[:8],))
            else:
                children[path] = self.subtree(ids, region, bank + 1)
        node = Subtree(splits, children)
        self.memo[signature] = node
        return node

    def roots(self):
        # Ports with the same rule list share one subtree, built in the region of the first of them.
        everything = tuple(range(len(self.rules)))
        classes = {}
        roots = []
        for port in range(ROOTS):
            region = full_region()[:INGRESS_PORT] + ((port, port),)
            ids = prune(self.rules, everything, region)
            if ids not in classes:
                classes[ids] = self.subtree(ids, region, 0)
            roots.append(classes[ids])
        return roots

    def compile(self):
        return Placement(self.rules, self.rules_per_leaf).place(self.roots())


def pass_through(leaf):
    return Subtree([ALWAYS_LEFT] * SPLITS, [leaf] + [None] * 7)


# PHYSICAL PLACEMENT
class Pool:
    def __init__(self, name, bank, reserved=0):
        self.name = name
        self.bank = bank
        self.used = [index < reserved for index in range(ROWS)]

    def free(self):
        return self.used.count(False)

    def take_range(self, paths):
        for base in range(ROWS - max(paths)):
            if all(not self.used[base + p] for p in paths):
                for p in paths:
                    self.used[base + p] = True
                return base
        raise CompileError("bank %d has no room for %d more %s" % (self.bank, len(paths), self.name))


class Compiled:
    def __init__(self, rules, image, slots):
        self.rules = rules
        self.image = image
        self.slots = slots


class Placement:
    def __init__(self, rules, rules_per_leaf):
        self.rules = rules
        self.image = Image(rules_per_leaf)
        self.nodes = [Pool("nodes", bank, ROOTS if bank == 0 else 0) for bank in range(BANKS)]
        self.buckets = [Pool("buckets", bank) for bank in range(BANKS)]
        self.ranges = {}
        self.slots = {}
        self.heights = {}
        self.node_words = [{} for _ in range(BANKS)]
        self.bucket_rules = [{} for _ in range(BANKS)]

    def height(self, node):
        if id(node) not in self.heights:
            below = [self.height(c) for c in node.children if isinstance(c, Subtree)]
            self.heights[id(node)] = 1 + max(below, default=0 if node.is_leaf() else 1)
        return self.heights[id(node)]

    def bucket_count(self, roots):
        seen = set()
        count = 0
        pending = list(roots)
        while pending:
            node = pending.pop()
            if id(node) in seen:
                continue
            seen.add(id(node))
            for child in node.children:
                if isinstance(child, Subtree):
                    pending.append(child)
                elif child is not None:
                    count += 1
        return count

    def place(self, roots):
        queue = [(root, port) for port, root in enumerate(roots)]
        remaining = self.bucket_count(roots)
        for bank in range(BANKS):
            distinct = list({id(node): node for node, _ in queue}.values())
            forward = self.choose_forwarding(bank, distinct, remaining)
            words = {}
            following = []

            # Widest ranges first, single rows last, so that single rows fill the gaps.
            for node in sorted(distinct, key=lambda node: -len(node.reachable())):
                if id(node) in forward:
                    continue
                # A range that no longer fits between the rows taken moves one bank down if the depth allows.
                try:
                    if node.is_leaf():
                        words[id(node)] = encode_node(node.splits, self.bucket_range(node, bank), True)
                    else:
                        words[id(node)] = encode_node(node.splits, self.node_range(node, bank, following), False)
                except CompileError:
                    if bank + 1 + self.height(node) > BANKS:
                        raise
                    forward.add(id(node))
            for node in distinct:
                if id(node) in forward:
                    index = self.nodes[bank + 1].take_range([0])
                    following.append((node, index))
                    words[id(node)] = encode_node([ALWAYS_LEFT] * SPLITS, index, False)

            for node, index in queue:
                self.node_words[bank][index] = words[id(node)]
            remaining -= self.buckets[bank].used.count(True)
            queue = following
        assert not queue

        # Children go in before the rows that point at them.
        for bank in range(BANKS - 1, -1, -1):
            for index in sorted(self.bucket_rules[bank]):
                self.image.write_bucket(bank, index, [self.rules[i] for i in self.bucket_rules[bank][index]])
            for index in sorted(self.node_words[bank]):
                self.image.write_node(bank, index, self.node_words[bank][index])
        return Compiled(self.rules, self.image, self.slots)

    def choose_forwarding(self, bank, distinct, remaining):
        # Leaf groups beyond an even share of the remaining buckets move one bank down, so that every rule
        # store fills at the same rate. Inner subtrees move down only when the next bank runs out of node rows.
        forward = set()
        if bank == BANKS - 1:
            return forward
        share = min(-(-remaining // (BANKS - bank)), self.buckets[bank].free())
        used = 0
        for node in distinct:
            if node.is_leaf():
                if used + len(node.reachable()) > share:
                    forward.add(id(node))
                else:
                    used += len(node.reachable())
        inner = [node for node in distinct if not node.is_leaf()]
        ranges = {self.range_signature(node, bank): node for node in inner}
        demand = len(forward) + sum(len(node.reachable()) for node in ranges.values())
        movable = sorted((node for node in inner if bank + 1 + self.height(node) <= BANKS), key=self.height)
        while demand > self.nodes[bank + 1].free() and movable:
            node = movable.pop(0)
            forward.add(id(node))
            demand -= len(node.reachable()) - 1
        if demand > self.nodes[bank + 1].free():
            free = self.nodes[bank + 1].free()
            raise CompileError("bank %d needs %d node rows, %d are free" % (bank + 1, demand, free))
        return forward

    def range_signature(self, node, bank):
        paths = node.reachable()
        return (bank + 1, tuple((p, id(node.children[p])) for p in paths))

    def node_range(self, node, bank, following):
        if bank == BANKS - 1:
            raise CompileError("subtree reaches past bank 7")
        signature = self.range_signature(node, bank)
        if signature not in self.ranges:
            paths = node.reachable()
            base = self.nodes[bank + 1].take_range(paths)
            for path in paths:
                child = node.children[path]
                following.append((child if isinstance(child, Subtree) else pass_through(child), base + path))
            self.ranges[signature] = base
        return self.ranges[signature]

    def bucket_range(self, node, bank):
        paths = node.reachable()
        leaves = [node.children[p].ids for p in paths]
        signature = (bank, tuple(zip(paths, leaves)))
        if signature in self.ranges:
            return self.ranges[signature]
        base = self.buckets[bank].take_range(paths)
        for path, ids in zip(paths, leaves):
            bucket = base + path
            self.bucket_rules[bank][bucket] = ids
            for entry, rule in enumerate(ids):
                self.slots[bank << 10 | bucket << 2 | entry] = rule
        self.ranges[signature] = base
        return base


def compile_rules(rules, rules_per_leaf=4):
    return Builder(rules, rules_per_leaf).compile()


def check_key(compiled, key, image=None):
    # Compare the walk of the image with the first-match search, by rule number and by the bounds in the row.
    image = image or compiled.image
    result = walk(image, key)
    expected = linear_search(compiled.rules, key)
    if result.depth_error:
        return "depth error, linear search gives %s" % expected
    if expected is None:
        return None if not result.hit else "hit slot 0x%04x, linear search misses" % result.slot
    if not result.hit:
        return "miss, linear search gives rule %d" % expected
    found = compiled.slots.get(result.slot)
    if found != expected:
        return "slot 0x%04x holds rule %s, linear search gives rule %d" % (result.slot, found, expected)
    bank, bucket, entry = result.slot >> 10, (result.slot >> 2) & 0xFF, result.slot & 3
    stored = Rule(unpack(image.read(bank, 2 + 2 * entry, bucket)), unpack(image.read(bank, 3 + 2 * entry, bucket)))
    if stored != compiled.rules[expected]:
        return "slot 0x%04x bounds differ from rule %d" % (result.slot, expected)
    return None
