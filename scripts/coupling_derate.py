#!/usr/bin/env python3
# ----------------------------------------------------------------------
# coupling_derate.py
# Coupling capacitance of a SPEF moved to ground
# ----------------------------------------------------------------------
"""Rewrites a SPEF with every coupling capacitor grounded at a factor.

A coupling capacitor C between nodes a and b is removed and FACTOR x C
is added to ground at a and at b: factor 2 bounds the setup corner
(both neighbours switching against the victim), factor 0 the hold corner
(both switching with it).
"""

import argparse
import math
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

MODES = {"double": 2.0, "zero": 0.0}

# Relative tolerance of every sum compared by the check
TOLERANCE = 1e-6

# Coupling values of the two listings of one capacitor may differ in
# the last digit that the extractor prints.
LISTING_TOLERANCE = 1e-5


class SpefError(Exception):
    pass


# ======================================================================
# Reader
# ======================================================================
class Net:
    def __init__(self, name, header):
        self.name = name
        self.header = header
        self.conn = []
        self.ground = {}
        self.ground_order = []
        self.couplings = []
        self.res = []
        self.nodes = set()


class Spef:
    def __init__(self):
        self.head = []
        self.nets = []
        self.names = {}
        self.unit = None


def read_spef(path):
    spef = Spef()
    net = None
    section = None
    with open(path, encoding="ascii", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            key = fields[0] if fields else ""
            where = f"{path}:{number}"

            if net is None:
                if key == "*D_NET":
                    pass
                else:
                    spef.head.append(line)
                    if key == "*C_UNIT":
                        if len(fields) != 3:
                            raise SpefError(f"{where}: unreadable *C_UNIT")
                        spef.unit = (float(fields[1]), fields[2].upper())
                    elif key == "*NAME_MAP":
                        section = "names"
                    elif key.startswith("*") and not key[1:].isdigit():
                        section = None
                    elif section == "names" and len(fields) == 2:
                        spef.names[key] = fields[1]
                    continue

            if key == "*D_NET":
                if net is not None:
                    raise SpefError(f"{where}: *D_NET inside net {net.name}")
                if len(fields) != 3:
                    raise SpefError(f"{where}: unreadable *D_NET")
                net = Net(fields[1], line)
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                spef.nets.append(net)
                net = None
                section = None
            elif not fields:
                continue
            elif section == "conn":
                if key not in ("*P", "*I") or len(fields) < 3:
                    raise SpefError(f"{where}: unreadable connection")
                net.conn.append(line)
                net.nodes.add(fields[1])
            elif section == "cap" and len(fields) == 3:
                node, value = fields[1], number_of(fields[2], where)
                if node not in net.ground:
                    net.ground[node] = [0.0, []]
                    net.ground_order.append(node)
                net.ground[node][0] += value
                net.ground[node][1].append(fields[2])
                net.nodes.add(node)
            elif section == "cap" and len(fields) == 4:
                net.couplings.append((fields[1], fields[2], number_of(fields[3], where), where))
            elif section == "res" and len(fields) == 4:
                net.res.append(line)
                net.nodes.update(fields[1:3])
            else:
                raise SpefError(f"{where}: unparsed line in net {net.name}: {line.strip()}")

    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    if spef.unit is None:
        raise SpefError(f"{path}: no *C_UNIT")
    if not spef.nets:
        raise SpefError(f"{path}: no *D_NET")
    return spef


def number_of(text, where):
    try:
        value = float(text)
    except ValueError:
        raise SpefError(f"{where}: unreadable value {text}") from None
    if not math.isfinite(value) or value < 0:
        raise SpefError(f"{where}: value {text} out of range")
    return value


# ======================================================================
# Capacitors
# ======================================================================
def owner(net, node):
    """True when node belongs to net: a pin of its *CONN, a node named
    after it or a node with a ground or resistor entry in it."""
    return node in net.nodes or node.split(":")[0] == net.name


def capacitors(spef):
    """Each coupling capacitor once, as {(a, b): (value, net_a, net_b)},
    with the two listings of a capacitor merged."""
    home = {}
    named = {net.name: net for net in spef.nets}
    for net in spef.nets:
        for node in net.nodes:
            home.setdefault(node, net)

    listings = defaultdict(dict)
    for net in spef.nets:
        for first, second, value, where in net.couplings:
            if owner(net, first):
                own, other = first, second
            elif owner(net, second):
                own, other = second, first
            else:
                raise SpefError(f"{where}: neither {first} nor {second} is a node of net {net.name}")
            pair = tuple(sorted((own, other)))
            listings[pair][net.name] = listings[pair].get(net.name, 0.0) + value
            home.setdefault(own, net)

    result = {}
    stats = {"both": 0, "one": 0, "inside": 0, "outside": 0}
    for pair, by_net in listings.items():
        values = list(by_net.values())
        if len(values) > 2:
            raise SpefError(f"coupling {pair[0]} {pair[1]} listed in {len(values)} nets")
        if len(values) == 2:
            if abs(values[0] - values[1]) > LISTING_TOLERANCE * max(values) + 1e-12:
                raise SpefError(f"coupling {pair[0]} {pair[1]} listed as {values[0]:g} and {values[1]:g}")
            stats["both"] += 1
        else:
            stats["one"] += 1
        net_a = home.get(pair[0]) or named.get(pair[0].split(":")[0])
        net_b = home.get(pair[1]) or named.get(pair[1].split(":")[0])
        if net_a is None or net_b is None:
            stats["outside"] += 1
        elif net_a is net_b:
            stats["inside"] += 1
        result[pair] = (values[0], net_a, net_b)
    return result, stats


def expected_ground(spef, factor):
    """Ground capacitance of every node, by net, after the derating."""
    ground = {net.name: {node: value for node, (value, _) in net.ground.items()} for net in spef.nets}
    caps, stats = capacitors(spef)
    if factor and stats["outside"]:
        raise SpefError(f"{stats['outside']} coupling capacitors reach a node of no net in the file")
    for (node_a, node_b), (value, net_a, net_b) in caps.items():
        for net, node in ((net_a, node_a), (net_b, node_b)):
            if net is not None:
                own = ground[net.name]
                own[node] = own.get(node, 0.0) + factor * value
    return ground, caps, stats


# ======================================================================
# Writer
# ======================================================================
def derate(source, target, mode):
    spef = read_spef(source)
    ground, caps, stats = expected_ground(spef, MODES[mode])
    with open(target, "w", encoding="ascii") as out:
        out.writelines(spef.head)
        for net in spef.nets:
            write_net(out, net, ground)
    return spef, caps, stats


def write_net(out, net, ground):
    own = ground[net.name]
    nodes = list(net.ground_order)
    nodes += sorted(set(own) - set(nodes))
    lines = []
    total = 0.0
    for index, node in enumerate(nodes, 1):
        value = own[node]
        original = net.ground.get(node)
        if original and len(original[1]) == 1 and value == original[0]:
            text = original[1][0]
        else:
            text = f"{value:.9g}"
        total += float(text)
        lines.append(f"{index} {node} {text}\n")
    header = net.header.split()
    out.write(f"*D_NET {header[1]} {total:.9g}\n")
    out.write("*CONN\n")
    out.writelines(net.conn)
    out.write("*CAP\n")
    out.writelines(lines)
    out.write("*RES\n")
    out.writelines(net.res)
    out.write("*END\n\n")


# ======================================================================
# Check
# ======================================================================
def check(source, derated, mode):
    """Faults of a derated SPEF against its source, an empty list when
    every node holds exactly the ground it should."""
    plain = read_spef(source)
    result = read_spef(derated)
    faults = []
    if plain.unit != result.unit:
        faults.append(f"*C_UNIT {result.unit} differs from {plain.unit}")

    by_net, caps, _ = expected_ground(plain, MODES[mode])
    expected = {(name, node): value for name, nodes in by_net.items() for node, value in nodes.items()}
    found = {}
    for net in result.nets:
        if net.couplings:
            faults.append(f"net {net.name} keeps {len(net.couplings)} coupling entries")
        for node, (value, _) in net.ground.items():
            found[(net.name, node)] = value
        listed = float(net.header.split()[2])
        summed = sum(value for value, _ in net.ground.values())
        if not close(listed, summed):
            faults.append(f"net {net.name} totals {listed:g} but its entries add to {summed:g}")

    plain_nets = {net.name: net for net in plain.nets}
    for net in result.nets:
        before = plain_nets.get(net.name)
        if before is None:
            faults.append(f"net {net.name} is not in the source")
        elif before.conn != net.conn or before.res != net.res:
            faults.append(f"net {net.name} has other connections or resistors")
    if len(result.nets) != len(plain.nets):
        faults.append(f"{len(result.nets)} nets against {len(plain.nets)} in the source")

    wrong = [key for key in expected.keys() | found.keys()
             if not close(expected.get(key, 0.0), found.get(key, 0.0))]
    for key in sorted(wrong)[:5]:
        faults.append(f"node {key[1]} of net {key[0]}: {found.get(key, 0.0):g} against "
                      f"{expected.get(key, 0.0):g} expected")
    if len(wrong) > 5:
        faults.append(f"{len(wrong) - 5} more nodes differ")

    ground_before = sum(value for net in plain.nets for value, _ in net.ground.values())
    coupling = sum(value for value, _, _ in caps.values())
    total_after = sum(found.values())
    total_expected = ground_before + 2 * MODES[mode] * coupling
    if not close(total_after, total_expected):
        faults.append(f"ground after {total_after:g} against {total_expected:g} expected")
    return faults, (ground_before, coupling, total_after)


def close(first, second):
    return abs(first - second) <= TOLERANCE * max(abs(first), abs(second)) + 1e-12


# ======================================================================
# Coupled nets
# ======================================================================
def report_nets(path, names, neighbours):
    """Ground, coupling, share and largest neighbours of each named net."""
    spef = read_spef(path)
    scale = spef.unit[0] * {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}[spef.unit[1]] / 1e-15
    readable = {key: name.replace("\\", "") for key, name in spef.names.items()}
    by_name = {readable.get(net.name, net.name.replace("\\", "")): net for net in spef.nets}
    caps, _ = capacitors(spef)
    touching = defaultdict(lambda: defaultdict(float))
    for (node_a, node_b), (value, net_a, net_b) in caps.items():
        label_a = readable.get(net_a.name, net_a.name) if net_a else node_a
        label_b = readable.get(net_b.name, net_b.name) if net_b else node_b
        touching[label_a][label_b] += value * scale
        touching[label_b][label_a] += value * scale

    rows = []
    missing = []
    for name in names:
        net = by_name.get(name.replace("\\", ""))
        if net is None:
            missing.append(name)
            continue
        label = readable.get(net.name, net.name)
        ground = sum(value for value, _ in net.ground.values()) * scale
        coupled = sum(touching[label].values())
        share = coupled / (ground + coupled) if ground + coupled else 0.0
        near = sorted(touching[label].items(), key=lambda item: -item[1])[:neighbours]
        rows.append((share, label, ground, coupled, near))
    return sorted(rows, key=lambda row: -row[0]), missing


# ======================================================================
# Self-test
# ======================================================================
HEAD = """*SPEF "ieee 1481-1999"
*DESIGN "sample"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1.12 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 victim
*2 aggressor
*3 quiet
*10 u_driver
*11 u_load
*12 u_other

"""

# victim and aggressor couple twice in both listings (0.002 and 0.001),
# victim and quiet once, listed in victim only (0.004).
SAMPLE = HEAD + """*D_NET *1 0.017
*CONN
*I *10:Y O *D sg13g2_buf_1
*I *11:A I *D sg13g2_buf_1
*CAP
1 *10:Y 0.003
2 *1:4 0.005
3 *11:A 0.002
4 *1:4 *2:2 0.002
5 *11:A *12:A 0.001
6 *1:4 *3:1 0.004
*RES
1 *10:Y *1:4 10.0
2 *1:4 *11:A 12.0
*END

*D_NET *2 0.008
*CONN
*I *12:Y O *D sg13g2_buf_1
*I *12:A I *D sg13g2_buf_1
*CAP
1 *12:Y 0.001
2 *2:2 0.004
3 *2:2 *1:4 0.002
4 *12:A *11:A 0.001
*RES
1 *12:Y *2:2 5.0
2 *2:2 *12:A 5.0
*END

*D_NET *3 0.002
*CONN
*P quiet O
*CAP
1 *3:1 0.002
*RES
1 quiet *3:1 1.0
*END

"""

SAMPLE_DOUBLED = {
    ("*1", "*10:Y"): 0.003,
    ("*1", "*1:4"): 0.005 + 2 * (0.002 + 0.004),
    ("*1", "*11:A"): 0.002 + 2 * 0.001,
    ("*2", "*12:Y"): 0.001,
    ("*2", "*2:2"): 0.004 + 2 * 0.002,
    ("*2", "*12:A"): 2 * 0.001,
    ("*3", "*3:1"): 0.002 + 2 * 0.004,
}


def naive(source, target):
    """Grounds each listing at its own node only, as a reader of one
    net at a time would, so a capacitor listed once loses a side."""
    spef = read_spef(source)
    with open(target, "w", encoding="ascii") as out:
        out.writelines(spef.head)
        for net in spef.nets:
            ground = {net.name: {node: value for node, (value, _) in net.ground.items()}}
            for first, _, value, _ in net.couplings:
                ground[net.name][first] = ground[net.name].get(first, 0.0) + 2 * value
            write_net(out, net, ground)


def self_test():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        sample = folder / "sample.spef"
        sample.write_text(SAMPLE)

        # Good derating, both modes
        for mode in MODES:
            target = folder / f"{mode}.spef"
            derate(sample, target, mode)
            faults, _ = check(sample, target, mode)
            if faults:
                failures.append(f"{mode}: check fails a correct derating: {faults[0]}")
        doubled = read_spef(folder / "double.spef")
        for net in doubled.nets:
            for node, (value, _) in net.ground.items():
                want = SAMPLE_DOUBLED.get((net.name, node))
                if want is None or not close(value, want):
                    failures.append(f"double: node {node} of {net.name} holds {value:g}, {want} expected")
        zeroed = read_spef(folder / "zero.spef")
        zero_total = sum(value for net in zeroed.nets for value, _ in net.ground.values())
        if not close(zero_total, 0.003 + 0.005 + 0.002 + 0.001 + 0.004 + 0.002):
            failures.append(f"zero: ground {zero_total:g} is not the source's ground")

        # Bad derated files, each of which the check must refuse
        bad = {}
        naive(sample, folder / "naive.spef")
        bad["capacitor listed once, grounded on one side"] = folder / "naive.spef"
        bad["source passed as derated"] = sample
        text = (folder / "double.spef").read_text().replace("2 *1:4 0.017", "2 *1:4 0.016")
        (folder / "off.spef").write_text(text)
        bad["one node 1 fF short"] = folder / "off.spef"
        text = (folder / "double.spef").read_text()
        (folder / "cut.spef").write_text(text[:text.index("*D_NET *3")])
        bad["last net cut off"] = folder / "cut.spef"
        for name, path in bad.items():
            try:
                faults, _ = check(sample, path, "double")
            except SpefError as error:
                faults = [str(error)]
            if not faults:
                failures.append(f"check passes a bad derating: {name}")
            else:
                print(f"  refused as it should, {name}: {faults[0]}")

        # Bad sources, which the derating must refuse
        sources = {
            "listings that disagree": SAMPLE.replace("3 *2:2 *1:4 0.002", "3 *2:2 *1:4 0.003"),
            "coupling of a stranger's nodes": SAMPLE.replace("6 *1:4 *3:1", "6 *2:2 *3:1"),
            "unparsed line": SAMPLE.replace("*RES\n1 quiet", "*RES\n1 quiet *3:1\n1 quiet"),
            "net without *END": SAMPLE[:SAMPLE.rindex("*END")],
        }
        for name, text in sources.items():
            path = folder / "bad_source.spef"
            path.write_text(text)
            try:
                derate(path, folder / "bad_out.spef", "double")
                failures.append(f"derating accepts a bad source: {name}")
            except SpefError as error:
                print(f"  refused as it should, {name}: {error}")

    for failure in failures:
        print(f"  {failure}")
    print("COUPLING DERATE SELF-TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# ======================================================================
# Command line
# ======================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--self-test", action="store_true", help="derate and check built-in files, good and bad")
    parser.add_argument("--mode", choices=sorted(MODES), help="double (setup) or zero (hold)")
    parser.add_argument("--check", action="store_true", help="only compare SOURCE with an existing TARGET")
    parser.add_argument("--nets", type=Path, help="nets to report from SOURCE, a line of LEVEL NET each")
    parser.add_argument("--level", help="only the nets of this level in the --nets list")
    parser.add_argument("--neighbours", type=int, default=3)
    parser.add_argument("--count", type=int, default=10, help="most coupled nets listed")
    parser.add_argument("source", nargs="?", type=Path)
    parser.add_argument("target", nargs="?", type=Path)
    args = parser.parse_args()

    if args.self_test:
        return self_test()
    if args.source is None:
        parser.error("SOURCE or --self-test is needed")

    try:
        if args.nets:
            return nets_command(args)
        if args.mode is None or args.target is None:
            parser.error("--mode and TARGET are needed")
        if not args.check:
            _, _, stats = derate(args.source, args.target, args.mode)
            print(f"{args.source}: {stats['both']} coupling capacitors listed in both nets, "
                  f"{stats['one']} in one, {stats['inside']} within one net, "
                  f"{stats['outside']} reaching no net of the file")
        faults, (ground, coupling, after) = check(args.source, args.target, args.mode)
    except (OSError, SpefError) as error:
        print(f"COUPLING DERATE FAIL {error}")
        return 1

    print(f"{args.target}: ground {ground:.6g}, coupling {coupling:.6g} (each capacitor once), "
          f"ground after {args.mode} {after:.6g}, in units of the file's *C_UNIT")
    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  {len(faults) - 10} more faults")
    print("COUPLING DERATE " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def nets_command(args):
    names = []
    for line in args.nets.read_text().splitlines():
        fields = line.split()
        if fields and (args.level is None or fields[0] == args.level) and fields[1] not in names:
            names.append(fields[1])
    rows, missing = report_nets(args.source, names, args.neighbours)
    print(f"{'share':>6} {'ground fF':>10} {'coupling fF':>12}  net, neighbours (fF)")
    for share, label, ground, coupled, near in rows[:args.count]:
        listed = ", ".join(f"{name} {value:.1f}" for name, value in near)
        print(f"{100 * share:5.1f}% {ground:10.2f} {coupled:12.2f}  {label}: {listed}")
    for name in missing:
        print(f"COUPLING NETS FAIL no net {name} in {args.source}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
