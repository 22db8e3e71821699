import os
import random
import sys

from pce_model import (ALWAYS_LEFT, BANKS, DST_PORT, FIELDS, INGRESS_PORT, PROTOCOL, ROOTS, SPLITS, SRC_ADDR, Image,
                       Result, Rule, compile_rules, encode_node, field_max, linear_search, pack, rule_matches,
                       split_path, unpack, walk)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
ROW_LIMIT = 400
RULES_PER_LEAF = 4

ICMP, TCP, UDP, GRE, OSPF = 1, 6, 17, 47, 89


# RULE HELPERS
def span(value, field):
    if value is None:
        return (0, field_max(field))
    if isinstance(value, tuple):
        return value
    return (value, value)


def rule(src=None, dst=None, sport=None, dport=None, proto=None, dscp=None, vlan=None, port=None):
    bounds = [span(value, field) for field, value in enumerate((src, dst, sport, dport, proto, dscp, vlan, port))]
    return Rule(tuple(b[0] for b in bounds), tuple(b[1] for b in bounds))


def prefix(text):
    address, length = text.split("/")
    value = 0
    for octet in address.split("."):
        value = value << 8 | int(octet)
    size = 1 << (32 - int(length))
    return (value & ~(size - 1), (value & ~(size - 1)) + size - 1)


def random_prefix(rng, first_octets, lengths):
    length = rng.choice(lengths)
    value = rng.choice(first_octets) << 24 | rng.getrandbits(24)
    size = 1 << (32 - length)
    return (value & ~(size - 1), (value & ~(size - 1)) + size - 1)


# CARRIER EDGE ACL
CUSTOMER_PORTS = (0, 29)
WHOLESALE_PORTS = (30, 31)
PEERING_PORTS = (32, 47)
CORE_PORTS = (48, 55)
MANAGEMENT_PORTS = (56, 63)


def carrier_acl(seed=1):
    rng = random.Random(seed)
    rules = []
    infrastructure = [prefix("192.0.%d.0/24" % n) for n in (64, 65, 66)]
    resolvers = prefix("192.0.64.8/30")
    mail_relays = prefix("192.0.64.24/29")
    management = prefix("192.0.66.0/24")

    # Martians on every edge port
    edge = (CUSTOMER_PORTS[0], PEERING_PORTS[1])
    for martian in ("0.0.0.0/8", "127.0.0.0/8", "224.0.0.0/4", "240.0.0.0/4"):
        rules.append(rule(src=prefix(martian), port=edge))
    rules.append(rule(dst=prefix("127.0.0.0/8"), port=edge))

    # Wholesale
    for n in range(16):
        vlans = (1000 + 50 * n, 1049 + 50 * n)
        rules.append(rule(vlan=vlans, dscp=46, proto=UDP, dport=(16384, 32767), port=WHOLESALE_PORTS))
        if n % 3 == 0:
            rules.append(rule(vlan=vlans, proto=TCP, dport=25, port=WHOLESALE_PORTS))
        rules.append(rule(vlan=vlans, port=WHOLESALE_PORTS))

    # Customers
    customers = []
    vlans = rng.sample(range(100, 1000), 156)
    for vlan in vlans:
        source = random_prefix(rng, (23, 45, 62, 81, 91, 146, 185, 212), (22, 23, 24, 25, 26))
        customers.append(source)
        offer = [
            rule(src=source, vlan=vlan, proto=TCP, dport=80, port=CUSTOMER_PORTS),
            rule(src=source, vlan=vlan, proto=TCP, dport=443, port=CUSTOMER_PORTS),
            rule(src=source, dst=resolvers, vlan=vlan, proto=UDP, dport=53, port=CUSTOMER_PORTS),
            rule(src=source, dst=mail_relays, vlan=vlan, proto=TCP, dport=25, port=CUSTOMER_PORTS),
            rule(src=source, vlan=vlan, proto=UDP, dport=123, port=CUSTOMER_PORTS),
            rule(src=source, vlan=vlan, proto=ICMP, port=CUSTOMER_PORTS),
            rule(src=source, vlan=vlan, proto=UDP, dscp=46, dport=(16384, 32767), port=CUSTOMER_PORTS),
            rule(src=source, vlan=vlan, proto=TCP, sport=(1024, 65535), dport=(1024, 65535), port=CUSTOMER_PORTS),
        ]
        rules.extend(rng.sample(offer, rng.randint(3, 6)))
        rules.append(rule(vlan=vlan, port=CUSTOMER_PORTS))

    # Peering
    for bogon in ("10.0.0.0/8", "172.16.0.0/12", "192.168.0.0/16", "100.64.0.0/10", "169.254.0.0/16",
                  "192.0.2.0/24", "198.18.0.0/15", "198.51.100.0/24", "203.0.113.0/24"):
        rules.append(rule(src=prefix(bogon), port=PEERING_PORTS))
    for sport in (19, 123, 1900, 11211):
        rules.append(rule(proto=UDP, sport=sport, port=PEERING_PORTS))
    for n in range(40):
        peer = prefix("198.32.%d.%d/30" % (n // 32, 4 * (n % 32) * 2))
        rules.append(rule(src=peer, dst=infrastructure[n % 3], proto=TCP, dport=179, port=PEERING_PORTS))
    for target in infrastructure:
        rules.append(rule(dst=target, port=PEERING_PORTS))
    for first in (23, 45, 62, 81, 91, 146, 185, 212):
        rules.append(rule(dst=(first << 24, (first << 24) + 0xFFFFFF), port=PEERING_PORTS))

    # Core
    for dscp, proto in ((46, UDP), (34, UDP), (34, TCP), (26, TCP), (18, TCP), (10, TCP), (48, None)):
        rules.append(rule(dscp=dscp, proto=proto, port=CORE_PORTS))
    for target in infrastructure:
        rules.append(rule(dst=target, proto=OSPF, port=CORE_PORTS))
        rules.append(rule(dst=target, proto=TCP, dport=179, port=CORE_PORTS))
        rules.append(rule(dst=target, proto=TCP, dport=646, port=CORE_PORTS))
        rules.append(rule(dst=target, proto=UDP, dport=(3784, 3785), port=CORE_PORTS))
        rules.append(rule(dst=target, proto=ICMP, port=CORE_PORTS))
    for vlan in range(2, 32):
        rules.append(rule(vlan=vlan, proto=GRE, port=CORE_PORTS))

    # Management
    rules.append(rule(src=management, proto=TCP, dport=22, port=MANAGEMENT_PORTS))
    rules.append(rule(src=management, proto=TCP, dport=443, port=MANAGEMENT_PORTS))
    rules.append(rule(src=prefix("192.0.66.32/28"), proto=UDP, dport=161, port=MANAGEMENT_PORTS))
    rules.append(rule(src=prefix("192.0.66.4/30"), proto=UDP, sport=123, port=MANAGEMENT_PORTS))
    rules.append(rule(src=management, proto=ICMP, port=MANAGEMENT_PORTS))
    rules.append(rule(port=MANAGEMENT_PORTS))
    return rules


def branch_acl():
    office = prefix("10.20.0.0/16")
    servers = prefix("10.20.8.0/24")
    return [
        rule(src=office, dst=servers, proto=TCP, dport=22),
        rule(src=office, dst=servers, proto=TCP, dport=443),
        rule(src=office, dst=servers, proto=TCP, dport=(8000, 8099)),
        rule(src=office, proto=UDP, dport=53),
        rule(src=office, proto=UDP, dscp=46, dport=(16384, 32767)),
        rule(src=office, proto=TCP, dport=80),
        rule(src=office, proto=TCP, dport=443),
        rule(src=office, proto=ICMP),
        rule(dst=servers, proto=TCP, sport=(1024, 65535), dport=(1024, 65535), vlan=(10, 19)),
        rule(dst=office, proto=TCP, sport=443),
        rule(dst=office, proto=UDP, sport=53),
        rule(src=prefix("10.20.99.0/24")),
        rule(dst=servers),
        rule(vlan=(100, 199), proto=UDP),
    ]


# KEYS
def key_inside(rng, rule):
    values = []
    for field in range(8):
        low, high = rule.low[field], rule.high[field]
        choice = rng.random()
        if choice < 0.15:
            values.append(low)
        elif choice < 0.3:
            values.append(high)
        else:
            values.append(rng.randint(low, high))
    return pack(values)


def key_outside(rng, rule):
    # Step just past one bound, which lands in a sibling bucket or a miss.
    values = list(unpack(key_inside(rng, rule)))
    field = rng.randrange(7)
    if rule.low[field] > 0 and rng.random() < 0.5:
        values[field] = rule.low[field] - 1
    elif rule.high[field] < field_max(field):
        values[field] = rule.high[field] + 1
    return pack(values)


def random_key(rng):
    values = [rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16), rng.choice((22, 53, 80, 443, 8080)),
              rng.choice((ICMP, TCP, UDP, GRE)), rng.choice((0, 10, 46)), rng.randrange(4096), rng.randrange(ROOTS)]
    return pack(values)


def with_port(key, port):
    return key & ~0x3F | port


# CASES
class Case:
    def __init__(self, name, image, keys, rules=None, slots=None):
        self.name = name
        self.image = image
        self.keys = keys
        self.rules = rules
        self.slots = slots
        self.update = None
        self.update_rules = None

    def expect(self, image):
        return [walk(image, key) for key in self.keys]


def touched_rows(image, key):
    rows = set()
    walk(image, key, rows)
    return rows


def select_rows(image, pool, limit):
    # Every root and one path below each, then whole paths to buckets taken from each bank in turn, cheapest
    # first, within the limit.
    loaded = {(0, macro, port) for port in range(ROOTS) for macro in (0, 1)}
    paths = {}
    by_port = {}
    for key in pool:
        rows = set()
        result = walk(image, key, rows)
        if result.hit:
            paths.setdefault(result.slot >> 2, frozenset(rows))
            by_port.setdefault(key & 0x3F, {})[result.slot >> 2] = frozenset(rows)
    for port in sorted(by_port):
        end = min(by_port[port], key=lambda end: (len(by_port[port][end] - loaded), end))
        loaded |= by_port[port][end]
    progress = True
    while progress:
        progress = False
        for bank in range(BANKS):
            candidates = [end for end in paths if end >> 8 == bank and len(loaded | paths[end]) <= limit]
            if candidates:
                end = min(candidates, key=lambda end: (len(paths[end] - loaded), end))
                loaded |= paths.pop(end)
                progress = True
    return loaded


def base_case():
    rng = random.Random(2)
    rules = carrier_acl()
    compiled = compile_rules(rules, RULES_PER_LEAF)
    full = compiled.image

    pool = []
    for rule in rules:
        pool += [key_inside(rng, rule) for _ in range(6)]
        pool.append(key_outside(rng, rule))
    pool += [random_key(rng) for _ in range(4000)]
    loaded = select_rows(full, pool, ROW_LIMIT)
    image = full.subset(loaded)

    # Keys whose whole walk is loaded, then copies on every ingress port that shares the root.
    usable = [key for key in pool if touched_rows(full, key) <= loaded]
    for port in range(ROOTS):
        usable += [with_port(key, port) for key in usable[:400] if touched_rows(full, with_port(key, port)) <= loaded]
    usable = sorted(set(usable))
    rng.shuffle(usable)
    keys = pick_keys(full, usable, 1000)
    return Case("base", image, keys, rules, compiled.slots)


def pick_keys(image, usable, count):
    # Spread over leaf banks, misses and ports before filling up at random.
    groups = {}
    for key in usable:
        result = walk(image, key)
        group = (result.slot >> 10 if result.hit else "miss", key & 0x3F)
        groups.setdefault(group, []).append(key)
    keys = []
    while len(keys) < count and any(groups.values()):
        for group in sorted(groups, key=str):
            if groups[group] and len(keys) < count:
                keys.append(groups[group].pop())
    return keys


def update_case():
    rng = random.Random(3)
    rules = branch_acl()
    compiled = compile_rules(rules, RULES_PER_LEAF)
    full = compiled.image
    pool = []
    for rule in rules:
        pool += [with_port(key_inside(rng, rule), rng.randrange(8)) for _ in range(12)]
        pool.append(with_port(key_outside(rng, rule), rng.randrange(8)))
    pool += [with_port(random_key(rng), rng.randrange(8)) for _ in range(40)]
    keys = sorted(set(pool))
    rng.shuffle(keys)
    loaded = set()
    for key in keys:
        loaded |= touched_rows(full, key)
    case = Case("update", full.subset(loaded), keys, rules, compiled.slots)

    # Disable one rule held in a single slot by raising its protocol low bound above the high bound.
    before = case.expect(case.image)
    for slot, index in sorted(compiled.slots.items()):
        held = [s for s, i in compiled.slots.items() if i == index]
        if len(held) != 1 or rules[index].high[PROTOCOL] == 0xFF:
            continue
        bank, bucket, entry = slot >> 10, (slot >> 2) & 0xFF, slot & 3
        low = list(rules[index].low)
        low[PROTOCOL] = 0xFF
        updated = case.image.copy()
        updated.write(bank, 2 + 2 * entry, bucket, pack(low))
        remaining = [rule if i != index else Rule(tuple(low), rule.high) for i, rule in enumerate(rules)]
        after = case.expect(updated)
        changed = sum(a != b for a, b in zip(before, after))
        consistent = all(linear_search(remaining, key) == (compiled.slots[r.slot] if r.hit else None)
                         for key, r in zip(keys, after))
        if changed >= 8 and consistent:
            case.update = [(bank, 2 + 2 * entry, bucket, pack(low))]
            case.update_rules = remaining
            return case
    raise RuntimeError("no rule of the update case can be disabled with one row")


def depth_case():
    # Hand-built image. Ports 0 to 3 run out of banks, port 4 and 7 on high destination ports only, port 5 hits
    # in bank 7, and port 6 hits in bank 0 where the child index wraps past row 255.
    image = Image(RULES_PER_LEAF)
    web = rule(proto=TCP, dport=(0, 1023))
    voice = rule(proto=UDP, dport=(0, 1023), dscp=46)
    other = rule(proto=(0, 16))
    on_port = [(DST_PORT, 1024)] + [ALWAYS_LEFT] * (SPLITS - 1)
    straight = [ALWAYS_LEFT] * SPLITS

    def chain(first_bank, index, last_leaf_base=None, last_splits=None):
        for bank in range(BANKS - 1, first_bank - 1, -1):
            if bank == BANKS - 1 and last_leaf_base is not None:
                image.write_node(bank, index, encode_node(last_splits, last_leaf_base, True))
            else:
                image.write_node(bank, index, encode_node(straight, index, False))

    image.write_bucket(7, 30, [web, voice])
    image.write_bucket(7, 34, [other, voice, web])
    image.write_bucket(7, 44, [web, other])
    image.write_bucket(1, 5, [voice, web, other])
    image.write_bucket(0, 0xFE, [web])
    image.write_bucket(0, 0x02, [voice, other])

    chain(1, 10)
    chain(2, 24)
    chain(1, 40, 30, [(PROTOCOL, 17)] + [ALWAYS_LEFT] * (SPLITS - 1))
    image.write_node(1, 20, encode_node(straight, 5, True))
    image.write_node(1, 24, encode_node(straight, 24, False))
    image.write_node(7, 60, encode_node(straight, 44, True))
    image.write_node(7, 64, encode_node(straight, 64, False))
    image.write_node(6, 60, encode_node(on_port, 60, False))
    for bank in range(5, 0, -1):
        image.write_node(bank, 60, encode_node(straight, 60, False))

    for port in range(4):
        image.write_node(0, port, encode_node(straight, 10, False))
    image.write_node(0, 4, encode_node(on_port, 20, False))
    image.write_node(0, 5, encode_node(straight, 40, False))
    image.write_node(0, 6, encode_node(on_port, 0xFE, True))
    image.write_node(0, 7, encode_node(straight, 60, False))

    rng = random.Random(4)
    keys = []
    for port in range(8):
        for _ in range(12):
            values = [rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(16),
                      rng.choice((53, 80, 443, 5060, 8080, 40000)), rng.choice((ICMP, TCP, UDP)),
                      rng.choice((0, 46)), rng.randrange(4096), port]
            keys.append(pack(values))

    lattice_rng = random.Random(5)
    nodes = lattice_nodes(lattice_rng)
    buckets = [lattice_bucket(index) for index in range(8)]
    write_lattice(image, nodes, buckets)
    keys += lattice_keys(lattice_rng, nodes, buckets)
    rng.shuffle(keys)

    bound_rng = random.Random(6)
    for bank, row, port in BOUND_BUCKETS:
        keys += write_bound_bucket(bound_rng, image, bank, row, port)
    return Case("depth", image, keys)


# FIELD SELECT LATTICE
# Node j of every bank compares field (j + k) mod 8 at split k, so the eight nodes of a bank put every field select at
# every split position. Every path leads to the node of the same number in the next bank, and bank 7 ends in eight
# buckets. Bank 0 holds each node at two ports, one from each key port group.
LATTICE_ROW = 128
LATTICE_PORTS = (8, 40)


def lattice_threshold(rng, field):
    if field == INGRESS_PORT:
        return rng.randint(16, 40)
    top = field_max(field)
    return rng.randint(top // 4 + 1, 3 * top // 4)


def lattice_nodes(rng):
    nodes = []
    for bank in range(BANKS):
        codes = [[(j + k) % 8 for k in range(SPLITS)] for j in range(8)]
        nodes.append([[(code, lattice_threshold(rng, code)) for code in node] for node in codes])
    return nodes


def lattice_bucket(index):
    # Three half-range rules ahead of a catch-all, so that the entry tells more of the path than the bucket alone.
    entries = []
    for r in range(3):
        field = (index + 3 * r) % 7
        bounds = [None] * 8
        bounds[field] = (0, field_max(field) // 2)
        entries.append(rule(*bounds))
    return entries + [rule()]


def lattice_rows(bank, j):
    return [port + j for port in LATTICE_PORTS] if bank == 0 else [LATTICE_ROW + j]


def write_lattice(image, nodes, buckets):
    for index, entries in enumerate(buckets):
        assert (7, 2, LATTICE_ROW + index) not in image.rows
        image.write_bucket(7, LATTICE_ROW + index, entries)
    for bank in range(BANKS - 1, -1, -1):
        for j in range(8):
            word = encode_node(nodes[bank][j], LATTICE_ROW, bank == BANKS - 1)
            for row in lattice_rows(bank, j):
                assert (bank, 0, row) not in image.rows
                image.write_node(bank, row, word)


def lattice_walk(nodes, buckets, values, swap=None):
    # With swap = (bank, split, field), that split of every lattice node in the bank compares field instead.
    j = values[INGRESS_PORT] & 7
    trace = []
    for bank in range(BANKS):
        splits = list(nodes[bank][j])
        if swap and swap[0] == bank:
            splits[swap[1]] = (swap[2], splits[swap[1]][1])
        d0 = int(values[splits[0][0]] >= splits[0][1])
        d1 = int(values[splits[1 + d0][0]] >= splits[1 + d0][1])
        d2 = int(values[splits[3 + 2 * d0 + d1][0]] >= splits[3 + 2 * d0 + d1][1])
        trace.append((bank, j, ((0, d0), (1 + d0, d1), (3 + 2 * d0 + d1, d2))))
        j = split_path(splits, values)
    for entry, bounds in enumerate(buckets[j]):
        if rule_matches(bounds, values):
            return Result(1, 0, 7 << 10 | (LATTICE_ROW + j) << 2 | entry), trace
    return Result(0, 0, 0), trace


def lattice_keys(rng, nodes, buckets):
    # Keep a random key while it adds a side of a split not yet seen, or shows a field select of a split that
    # changes the result when it picks another field.
    thresholds = [[t for bank in nodes for node in bank for field, t in node if field == f] for f in range(8)]
    sides = {(bank, j, k, d) for bank in range(BANKS) for j in range(8) for k in range(SPLITS) for d in (0, 1)}
    selects = {(bank, k, code, other) for bank in range(BANKS) for k in range(SPLITS) for code in range(8)
               for other in range(8) if other != code}
    keys = []
    for _ in range(50000):
        if not sides and not selects:
            return keys
        values = []
        for field in range(8):
            if field == INGRESS_PORT:
                values.append(rng.choice(LATTICE_PORTS) + rng.randrange(8))
            elif rng.random() < 0.3:
                values.append(rng.choice(thresholds[field]) - rng.randint(0, 1))
            else:
                values.append(rng.randint(0, field_max(field)))
        result, trace = lattice_walk(nodes, buckets, values)
        useful = False
        for bank, j, decisions in trace:
            for k, decision in decisions:
                code, threshold = nodes[bank][j][k]
                if (bank, j, k, decision) in sides:
                    sides.discard((bank, j, k, decision))
                    useful = True
                for other in range(8):
                    if (bank, k, code, other) not in selects or int(values[other] >= threshold) == decision:
                        continue
                    if lattice_walk(nodes, buckets, values, (bank, k, other))[0] != result:
                        selects.discard((bank, k, code, other))
                        useful = True
        if useful:
            keys.append(pack(values))
    raise RuntimeError("lattice keys leave %d sides and %d field selects unseen" % (len(sides), len(selects)))


# BOUND BUCKETS
# Each bucket holds four rules whose source address and destination port ranges lie in four separate bands, so a key
# inside one rule on either field misses the other three. Its keys sit inside one rule in every field but one, which is
# at, one below or one above a bound, or at a value that shows one bit of a compare input stuck. Low bounds are odd and
# high bounds even, because then inverting any bit of either input of any one bound compare changes a result. Bank 0
# takes the bucket straight from the root, bank 7 at the end of a chain.
BOUND_BUCKETS = ((0, 64, 17), (7, 200, 49))  # bank, bucket row, low bound of the ingress port
BOUND_CHAIN_ROW = 200
BANDED = (SRC_ADDR, DST_PORT)


def bound_pair(rng, low, high):
    # Every band ends on an odd value, so an even high bound is never the field's maximum.
    while True:
        lower, upper = sorted(rng.randint(low, high) for _ in range(2))
        lower, upper = lower | 1, upper & ~1
        if upper - lower >= 3:
            return lower, upper


def bound_rules(rng, port):
    bands = [rng.sample(range(4), 4) for _ in BANDED]
    entries = []
    for r in range(RULES_PER_LEAF):
        bounds = []
        for field in range(8):
            top = field_max(field)
            if field == INGRESS_PORT:
                bounds.append((port, port + 3))
            elif field in BANDED:
                size = (top + 1) // 4
                band = bands[BANDED.index(field)][r]
                bounds.append(bound_pair(rng, band * size, band * size + size - 1))
            else:
                bounds.append(bound_pair(rng, 0, top))
        entries.append(rule(*bounds))
    return entries


def bound_values(low, high, width):
    values = [low - 1, low, low + 1, high - 1, high, high + 1]

    # Stuck key bits: for each bit the value that the low or the high compare then gets wrong, where one exists
    for bit in range(1, width):
        step = 1 << bit
        if low & step:
            values.append(low - step)
        elif (low & -step) + step <= high:
            values.append((low & -step) + step)
        if not high & step:
            values.append(high + step)
        elif (high & -2 * step) + step - 1 >= low:
            values.append((high & -2 * step) + step - 1)
    return list(dict.fromkeys(values))


def bound_keys(rng, entries, ports):
    keys = []
    for entry in entries:
        for field in range(8):
            width = FIELDS[field][0] - FIELDS[field][1] + 1
            for value in bound_values(entry.low[field], entry.high[field], width):
                if field == INGRESS_PORT and value not in ports:
                    continue
                values = [rng.randint(entry.low[f], entry.high[f]) for f in range(8)]
                values[field] = value
                keys.append(pack(values))
    rng.shuffle(keys)
    return keys


def write_bound_bucket(rng, image, bank, row, port):
    entries = bound_rules(rng, port)
    for macro in range(2, 2 + 2 * RULES_PER_LEAF):
        assert (bank, macro, row) not in image.rows
    image.write_bucket(bank, row, entries)

    straight = [ALWAYS_LEFT] * SPLITS
    base = row
    for level in range(bank, 0, -1):
        assert (level, 0, BOUND_CHAIN_ROW) not in image.rows
        image.write_node(level, BOUND_CHAIN_ROW, encode_node(straight, base, level == bank))
        base = BOUND_CHAIN_ROW
    ports = range(port - 1, port + 5)
    for root in ports:
        assert (0, 0, root) not in image.rows
        image.write_node(0, root, encode_node(straight, base, bank == 0))
    return bound_keys(rng, entries, ports)


def all_cases():
    return [base_case(), update_case(), depth_case()]


# FILES
END_WIDE = "f" + "0" * 36
END_RESULT = "f0000"


def table_lines(writes):
    return ["0%x%x%02x%032x" % (bank, macro, row, data) for bank, macro, row, data in writes] + [END_WIDE]


def key_lines(keys):
    return ["0%04x%032x" % (tag, key) for tag, key in enumerate(keys)] + [END_WIDE]


def result_lines(results):
    return ["0%04x" % (r.depth_error << 14 | r.hit << 13 | r.slot) for r in results] + [END_RESULT]


def case_files(case):
    files = {
        "table.hex": table_lines(case.image.writes()),
        "keys.hex": key_lines(case.keys),
        "expect.hex": result_lines(case.expect(case.image)),
    }
    if case.update:
        updated = case.image.copy()
        for write in case.update:
            updated.write(*write)
        files["update.hex"] = table_lines(case.update)
        files["expect_update.hex"] = result_lines(case.expect(updated))
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


def write_cases(folder):
    for case in all_cases():
        path = os.path.join(folder, case.name)
        os.makedirs(path, exist_ok=True)
        for name, text in case_files(case).items():
            with open(os.path.join(path, name), "w") as handle:
                handle.write(text)


if __name__ == "__main__":
    write_cases(sys.argv[1] if len(sys.argv) > 1 else CASES)
