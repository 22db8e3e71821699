import os
import random
import sys
from collections import Counter

import make_cases
from pce_model import (BANKS, FIELDS, INGRESS_PORT, ROWS, SPLITS, CompileError, Compiled, Image, ImageError, Result,
                       check_key, compile_rules, decode_node, encode_node, unpack, walk)

failures = []


def report(name, problems):
    if problems:
        failures.append(name)
        print("FAIL %s: %s" % (name, problems[0]))
        for problem in problems[1:4]:
            print("     %s" % problem)
        if len(problems) > 4:
            print("     and %d more" % (len(problems) - 4))
    else:
        print("PASS %s" % name)


# HEX FILES
def read_hex(path, width):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != width or any(c not in "0123456789abcdef" for c in text):
                raise ValueError("%s line %d: not a %d-digit word" % (path, number, width))
            if text[0] == "f":
                return words
            if text[0] != "0":
                raise ValueError("%s line %d: marker %s" % (path, number, text[0]))
            words.append(int(text, 16))
    raise ValueError("%s has no end line" % path)


def read_table(path, image):
    for word in read_hex(path, 37):
        image.write(word >> 140 & 0xF, word >> 136 & 0xF, word >> 128 & 0xFF, word & ((1 << 128) - 1))
    return image


def read_results(path):
    return [Result(word >> 13 & 1, word >> 14 & 1, word & 0x1FFF) for word in read_hex(path, 5)]


def walk_all(image, keys):
    results = []
    for key in keys:
        try:
            results.append(walk(image, key))
        except ImageError as error:
            results.append(str(error))
    return results


class Trace(list):
    add = list.append


def order_problems(image, keys):
    # Every row a walk reads later must have been written earlier.
    position = {address: n for n, address in enumerate(image.order)}
    problems = []
    for key in keys:
        trace = Trace()
        try:
            walk(image, key, trace)
        except ImageError:
            continue
        for parent in range(0, len(trace) - 1, 2):
            if trace[parent][1] > 1:
                break
            later = trace[parent + 2:]
            if later and max(position[a] for a in later) > min(position[a] for a in trace[parent:parent + 2]):
                problems.append("key %032x reads a row written after its parent" % key)
                break
    return problems


def evaluated_splits(splits, values):
    d0 = int(values[splits[0][0]] >= splits[0][1])
    d1 = int(values[splits[1 + d0][0]] >= splits[1 + d0][1])
    d2 = int(values[splits[3 + 2 * d0 + d1][0]] >= splits[3 + 2 * d0 + d1][1])
    return ((0, d0), (1 + d0, d1), (3 + 2 * d0 + d1, d2))


def node_splits(image, bank, row):
    return decode_node(image.rows[(bank, 0, row)] | image.rows[(bank, 1, row)] << 128)


def lattice_problems(image, keys, expected):
    # Each lattice split must see keys on both sides, and a walk in which it compares any other field must change
    # the result of at least one key that reaches it.
    lattice = {(bank, row): j for bank in range(BANKS) for j in range(8) for row in make_cases.lattice_rows(bank, j)}
    problems = []
    for bank in range(BANKS):
        placed = set()
        for b, row in lattice:
            if b == bank:
                splits = node_splits(image, bank, row)[0]
                placed |= {(k, splits[k][0]) for k in range(SPLITS)}
        if len(placed) != 8 * SPLITS:
            problems.append("bank %d lattice places %d of the 56 selects and positions" % (bank, len(placed)))

    sides = {}
    visits = {}
    for index, key in enumerate(keys):
        trace = Trace()
        walk(image, key, trace)
        values = unpack(key)
        for bank, macro, row in trace:
            if macro != 0 or (bank, row) not in lattice:
                continue
            splits = node_splits(image, bank, row)[0]
            for k, decision in evaluated_splits(splits, values):
                sides.setdefault((bank, lattice[(bank, row)], k), set()).add(decision)
                visits.setdefault((bank, k, splits[k][0]), []).append((index, splits[k][1], decision))
    for bank in range(BANKS):
        for j in range(8):
            for k in range(SPLITS):
                seen = sorted(sides.get((bank, j, k), []))
                if seen != [0, 1]:
                    problems.append("bank %d lattice node %d split %d sees sides %s" % (bank, j, k, seen))

    for (bank, k, code), seen in sorted(visits.items()):
        rows = [row for (b, row) in lattice if b == bank and node_splits(image, bank, row)[0][k][0] == code]
        saved = {(bank, macro, row): image.rows[(bank, macro, row)] for row in rows for macro in (0, 1)}
        for other in range(8):
            if other == code:
                continue
            for row in rows:
                splits, base, leaf = node_splits(image, bank, row)
                splits[k] = (other, splits[k][1])
                image.write_node(bank, row, encode_node(splits, base, leaf))
            changed = False
            for index, threshold, decision in seen:
                if int(unpack(keys[index])[other] >= threshold) != decision:
                    try:
                        changed = walk(image, keys[index]) != expected[index]
                    except ImageError:
                        changed = True
                    if changed:
                        break
            image.rows.update(saved)
            if not changed:
                problems.append("bank %d split %d: field %d compared in place of field %d changes no result"
                                % (bank, k, other, code))
    return problems


FIELD_WIDTHS = [msb - lsb + 1 for msb, lsb in FIELDS]


def bound_compare(side, value, bound, kind, bit, level):
    if kind == "output":
        return bool(level)
    if kind == "key":
        value = value ^ (1 << bit) if level is None else value & ~(1 << bit) | level << bit
    else:
        bound = bound ^ (1 << bit) if level is None else bound & ~(1 << bit) | level << bit
    return value >= bound if side == 0 else value <= bound


def bound_changes(width):
    yield ("output", 0, 0)
    yield ("output", 0, 1)
    for kind in ("key", "bound"):
        for bit in range(width):
            for level in (None, 0, 1):
                yield (kind, bit, level)


def bound_problems(image, keys, expected):
    # In every rule of a bound bucket, each low and high compare must change some result when its output is stuck or
    # when one bit of either input is inverted. Input bits stuck at 0 or 1 are counted but not required.
    problems = []
    stuck_inputs = [0, 0]
    for bank, row, port in make_cases.BOUND_BUCKETS:
        rules = [(unpack(image.rows[(bank, 2 + 2 * r, row)]), unpack(image.rows[(bank, 3 + 2 * r, row)]))
                 for r in range(image.rules_per_leaf)]
        reached = []
        for index, key in enumerate(keys):
            touched = set()
            walk(image, key, touched)
            if (bank, 2, row) in touched:
                result = expected[index]
                reached.append((unpack(key), result.slot & 3 if result.hit else None))
        if len(reached) < 6 * 8 * image.rules_per_leaf:
            problems.append("bank %d bound bucket %d is reached by %d keys" % (bank, row, len(reached)))

        for r, (low, high) in enumerate(rules):
            for field in range(8):
                # Keys that this field of rule r alone decides, with the result when rule r misses
                decided = []
                for values, result in reached:
                    fields = [[low_e[f] <= values[f] <= high_e[f] for f in range(8)] for low_e, high_e in rules]
                    if any(all(fields[e]) for e in range(r)) or not all(fields[r][:field] + fields[r][field + 1:]):
                        continue
                    after = next((e for e in range(r + 1, len(rules)) if all(fields[e])), None)
                    decided.append((values[field], result, after))

                for side, bound in ((0, low[field]), (1, high[field])):
                    for kind, bit, level in bound_changes(FIELD_WIDTHS[field]):
                        caught = False
                        for value, result, after in decided:
                            other = value <= high[field] if side == 0 else value >= low[field]
                            match = other and bound_compare(side, value, bound, kind, bit, level)
                            if (r if match else after) != result:
                                caught = True
                                break
                        if kind != "output" and level is not None:
                            stuck_inputs[0] += 1
                            stuck_inputs[1] += caught
                        elif not caught:
                            what = "%s bit %d inverted" % (kind, bit) if level is None else "output stuck at %d" % level
                            problems.append("bank %d bucket %d rule %d field %d %s compare: %s changes no result"
                                            % (bank, row, r, field, ("low", "high")[side], what))
    print("     bound buckets: %d of %d input bits stuck at 0 or 1 change a result"
          % (stuck_inputs[1], stuck_inputs[0]))
    return problems


def compare(keys, got, expected):
    return ["key %d (%032x): walk %s, expected %s" % (n, key, a, b)
            for n, (key, a, b) in enumerate(zip(keys, got, expected)) if a != b]


# CASES
cases = make_cases.all_cases()
folder = sys.argv[1] if len(sys.argv) > 1 else make_cases.CASES
def check_case(case):
    path = os.path.join(folder, case.name)

    # Committed files equal a fresh run of the generator
    problems = []
    for name, text in make_cases.case_files(case).items():
        try:
            with open(os.path.join(path, name)) as handle:
                if handle.read() != text:
                    problems.append("%s/%s differs from the generator's output" % (case.name, name))
        except OSError as error:
            problems.append(str(error))
    report("%s files reproduce" % case.name, problems)

    # Walk of the committed image against the committed results
    image = read_table(os.path.join(path, "table.hex"), Image())
    keys = [word & ((1 << 128) - 1) for word in read_hex(os.path.join(path, "keys.hex"), 37)]
    tags = [word >> 128 & 0xFFFF for word in read_hex(os.path.join(path, "keys.hex"), 37)]
    expected = read_results(os.path.join(path, "expect.hex"))
    problems = [] if len(keys) == len(expected) else ["%d keys, %d results" % (len(keys), len(expected))]
    problems += compare(keys, walk_all(image, keys), expected)
    problems += ["tags repeat"] if len(set(tags)) != len(tags) else []
    problems += order_problems(image, keys)
    problems += ["%d rows, more than %d" % (len(image.order), make_cases.ROW_LIMIT)] \
        if len(image.order) > make_cases.ROW_LIMIT else []
    report("%s walk equals expect.hex" % case.name, problems)

    # First-match linear search over the rule set
    if case.rules is not None:
        compiled = Compiled(case.rules, image, case.slots)
        problems = []
        for key in keys:
            try:
                problem = check_key(compiled, key)
            except ImageError as error:
                problem = str(error)
            if problem:
                problems.append("key %032x: %s" % (key, problem))
        report("%s walk equals linear search" % case.name, problems)

    if case.update:
        read_table(os.path.join(path, "update.hex"), image)
        after = read_results(os.path.join(path, "expect_update.hex"))
        problems = compare(keys, walk_all(image, keys), after)
        compiled = Compiled(case.update_rules, image, case.slots)
        for key in keys:
            problem = check_key(compiled, key)
            if problem:
                problems.append("key %032x after update: %s" % (key, problem))
        changed = sum(a != b for a, b in zip(expected, after))
        problems += [] if changed else ["the update changes no result"]
        problems += [] if len(read_hex(os.path.join(path, "update.hex"), 37)) == 1 else ["update is not one row"]
        report("update changes %d of %d results as the linear search does" % (changed, len(keys)), problems)

    results = expected
    banks = Counter(r.slot >> 10 for r in results if r.hit)
    print("     %s: %d rules, %d rows, %d keys, %d hits by leaf bank %s, %d misses, %d depth errors, %d ports"
          % (case.name, len(case.rules or []), len(image.order), len(keys), sum(banks.values()),
             dict(sorted(banks.items())), sum(1 for r in results if not r.hit and not r.depth_error),
             sum(r.depth_error for r in results), len({key & 0x3F for key in keys})))

    if case.name == "base":
        report("base reaches leaves in bank 0 and bank 7, and misses",
               [] if banks[0] and banks[7] and any(not r.hit for r in results) else ["banks %s" % dict(banks)])

    if case.name == "depth":
        problems = []
        bound_ports = {port + n for _, _, port in make_cases.BOUND_BUCKETS for n in range(-1, 5)}
        for key, result in zip(keys, expected):
            port, high_port = key & 0x3F, (key >> 32 & 0xFFFF) >= 1024
            if port in bound_ports:
                continue
            if port >= 8:
                bucket = result.slot >> 2 & 0xFF
                if not result.hit or result.slot >> 10 != 7 or not 0 <= bucket - make_cases.LATTICE_ROW < 8:
                    problems.append("lattice key %032x gives %s" % (key, result))
                continue
            deep = port < 4 or (port in (4, 7) and high_port)
            if bool(result.depth_error) != deep or (result.depth_error and (result.hit or result.slot)):
                problems.append("port %d key %032x gives %s" % (port, key, result))
            if result.hit and result.slot >> 10 != {4: 1, 5: 7, 6: 0, 7: 7}[port]:
                problems.append("port %d hit in bank %d" % (port, result.slot >> 10))
            if port == 6 and result.hit and (result.slot >> 2 & 0xFF) not in (0xFE, 0x02):
                problems.append("port 6 bucket %02x" % (result.slot >> 2 & 0xFF))
        outcomes = Counter((key & 0x3F, r.depth_error, r.hit) for key, r in zip(keys, expected))
        for port in range(8):
            if not outcomes[(port, 0, 1)] and not outcomes[(port, 1, 0)]:
                problems.append("port %d neither hits nor runs out of banks" % port)
        report("depth errors on the intended paths only", problems)
        report("depth lattice puts every field select at every split of every bank, both sides seen",
               lattice_problems(image, keys, expected))
        report("depth bound buckets: every bound compare of every rule, stuck or with one input bit inverted, "
               "changes a result", bound_problems(image, keys, expected))


for case in cases:
    try:
        check_case(case)
    except (OSError, ValueError) as error:
        report("%s files readable" % case.name, [str(error)])


# FULL IMAGES
rng = random.Random(7)


def full_image_check(name, rules, rules_per_leaf, count):
    compiled = compile_rules(rules, rules_per_leaf)
    keys = [make_cases.key_inside(rng, rules[rng.randrange(len(rules))]) for _ in range(count)]
    keys += [make_cases.key_outside(rng, rules[rng.randrange(len(rules))]) for _ in range(count // 4)]
    keys += [make_cases.random_key(rng) for _ in range(count // 4)]
    problems = ["key %032x: %s" % (key, check_key(compiled, key)) for key in keys if check_key(compiled, key)]
    report("%s full image at R = %d, %d rows, %d keys" % (name, rules_per_leaf, len(compiled.image.order), len(keys)),
           problems)
    return compiled


carrier = full_image_check("carrier ACL", make_cases.carrier_acl(), 4, 6000)
full_image_check("carrier ACL first 600 rules", make_cases.carrier_acl()[:600], 3, 3000)
full_image_check("branch ACL", make_cases.branch_acl(), 3, 2000)


# BROKEN IMAGE
broken = carrier.image.copy()
port = 0
word = broken.rows[(0, 0, port)]
threshold = word & 0xFFFFFFFF
bit = max(threshold.bit_length() - 1, 0)
broken.write(0, 0, port, word ^ (1 << bit))
keys = [make_cases.with_port(make_cases.key_inside(rng, rule), port) for rule in carrier.rules
        if rule.low[INGRESS_PORT] <= port <= rule.high[INGRESS_PORT] for _ in range(3)]
caught = 0
for key in keys:
    try:
        caught += check_key(carrier, key, broken) is not None
    except ImageError:
        caught += 1
report("flipped threshold bit %d of root %d is caught by %d of %d keys" % (bit, port, caught, len(keys)),
       [] if caught else ["the check passes a broken image"])


# RULE SETS THAT CANNOT FIT
def must_fail(name, rules, rules_per_leaf, words):
    try:
        compile_rules(rules, rules_per_leaf)
    except CompileError as error:
        message = str(error)
        report("%s fails: %s" % (name, message), [] if any(w in message for w in words) else ["wrong reason"])
        return
    report(name, ["compiled without an error"])


slots = BANKS * ROWS * 3
hosts = [make_cases.rule(src=0x0A000000 + 7 * n, proto=make_cases.TCP) for n in range(slots + 1)]
must_fail("%d host rules at R = 3" % len(hosts), hosts, 3, ("no room", "node rows", "buckets"))

# Nested address ranges with the innermost first need two cuts per rule.
middle = 1 << 31
nested = [make_cases.rule(src=(middle - 16 * n, middle + 16 * n), proto=(n % 3, 200 + n)) for n in range(1, 41)]
must_fail("%d nested ranges" % len(nested), nested, 4, ("24 levels", "bank 7"))

print("MODEL %s" % ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
