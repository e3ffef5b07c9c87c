#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_compare.py
# Compares two layout digests section by section
# ----------------------------------------------------------------------
"""Tells whether two databases hold the same placement, nets and guides."""

import argparse
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

SECTIONS = ("inst", "net", "guide")
SHOWN = 8


class DigestError(Exception):
    pass


# ======================================================================
# Digest reading
# ======================================================================
def tcl_words(line):
    """Words of one Tcl list, braces and backslashes as layout_digest.tcl writes them."""
    words, index, length = [], 0, len(line)
    while index < length:
        if line[index] == " ":
            index += 1
            continue
        if line[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while index < length and depth:
                if line[index] == "\\":
                    index += 1
                elif line[index] == "{":
                    depth += 1
                elif line[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise ValueError("unbalanced braces")
            if index < length and line[index] != " ":
                raise ValueError("text after a closing brace")
            words.append(line[start:index - 1])
            continue
        word = []
        while index < length and line[index] != " ":
            if line[index] == "\\" and index + 1 < length:
                index += 1
            elif line[index] in "{}":
                raise ValueError("brace inside a bare word")
            word.append(line[index])
            index += 1
        words.append("".join(word))
    return words


def read_digest(path):
    """Lines of a digest by section, each keyed by the section's object."""
    if not path.is_file():
        raise DigestError(f"{path}: no such digest")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("digest "):
        raise DigestError(f"{path}: no digest header")
    sections = {section: defaultdict(list) for section in SECTIONS}
    for number, line in enumerate(lines[1:], start=2):
        try:
            words = tcl_words(line)
        except ValueError as error:
            raise DigestError(f"{path}:{number}: {error}") from None
        if len(words) < 3 or words[0] not in SECTIONS:
            raise DigestError(f"{path}:{number}: unparsed line {line[:80]!r}")
        sections[words[0]][words[1]].append(tuple(words[2:]))
    return lines[0], sections


# ======================================================================
# Comparison
# ======================================================================
def compare(first, second):
    """Differing objects by section, and a few examples of each."""
    result = {}
    for section in SECTIONS:
        left, right = first[section], second[section]
        names = sorted(set(left) | set(right))
        differing = [name for name in names if sorted(left.get(name, [])) != sorted(right.get(name, []))]
        result[section] = (len(left), len(right), differing)
    return result


def report(first_path, second_path, out=sys.stdout):
    try:
        first_header, first = read_digest(first_path)
        second_header, second = read_digest(second_path)
    except DigestError as error:
        print(f"layout_compare: ERROR {error}", file=out)
        return 2

    print(f"A  {first_path}  ({first_header})", file=out)
    print(f"B  {second_path}  ({second_header})", file=out)
    print(f"{'section':<8} {'A':>8} {'B':>8} {'differ':>8}", file=out)
    result = compare(first, second)
    for section, (left, right, differing) in result.items():
        print(f"{section:<8} {left:>8} {right:>8} {len(differing):>8}", file=out)
    for section, (_, _, differing) in result.items():
        for name in differing[:SHOWN]:
            print(f"  {section} {name}", file=out)
            print(f"    A: {first[section].get(name, ['absent'])[0]}", file=out)
            print(f"    B: {second[section].get(name, ['absent'])[0]}", file=out)
        if len(differing) > SHOWN:
            print(f"  ... {len(differing) - SHOWN} more {section} differences", file=out)

    total = sum(len(differing) for _, _, differing in result.values())
    if total:
        print(f"LAYOUT DIFFER: {total} objects", file=out)
        return 1
    print("LAYOUT SAME", file=out)
    return 0


# ======================================================================
# Self-test
# ======================================================================
SAMPLE = """digest 7_grt.odb dtu_top
guide _00001_ Metal2 100 200 300 400
guide _00001_ Metal3 100 200 900 400
inst {u_control_crossing.target_data\\[78\\]$_DFF_PN0_} sg13g2_sdfrbpq_2 3179040 502740 R180 PLACED
inst hold9065 sg13g2_dlygate4sd3_1 3565920 608580 R180 PLACED
net _00001_ SIGNAL hold9065/A {u_control_crossing.target_data\\[78\\]$_DFF_PN0_/Q}
"""


def self_test():
    cases = [
        ("same", SAMPLE, 0, "LAYOUT SAME"),
        ("lines reordered", SAMPLE.splitlines()[0] + "\n" + "\n".join(reversed(SAMPLE.splitlines()[1:])) + "\n",
         0, "LAYOUT SAME"),
        ("orientation", SAMPLE.replace("502740 R180", "502740 MX"), 1, "inst     "),
        ("guide moved", SAMPLE.replace("900 400", "901 400"), 1, "guide    "),
        ("guide missing", SAMPLE.replace("guide _00001_ Metal3 100 200 900 400\n", ""), 1, "LAYOUT DIFFER: 1"),
        ("net pin", SAMPLE.replace("hold9065/A", "hold9065/B"), 1, "net      "),
        ("no header", SAMPLE.split("\n", 1)[1], 2, "no digest header"),
        ("unparsed", SAMPLE + "wire _00001_ Metal2\n", 2, "unparsed line"),
        ("broken braces", SAMPLE + "inst {hold9066 sg13g2_buf_1 0 0 R0 PLACED\n", 2, "unbalanced braces"),
        ("empty", "", 2, "no digest header"),
    ]
    passed = 0
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good.digest"
        good.write_text(SAMPLE)
        for name, text, expected, phrase in cases:
            other = Path(folder) / f"{name.replace(' ', '_')}.digest"
            other.write_text(text)
            out = _Capture()
            status = report(good, other, out)
            ok = status == expected and phrase in out.text
            passed += ok
            print(f"self-test {name}: exit {status}, {'as expected' if ok else 'NOT as expected'}")
        out = _Capture()
        status = report(good, Path(folder) / "absent.digest", out)
        ok = status == 2 and "no such digest" in out.text
        passed += ok
        print(f"self-test missing file: exit {status}, {'as expected' if ok else 'NOT as expected'}")
    total = len(cases) + 1
    print(f"self-test: {passed} of {total} as expected")
    return 0 if passed == total else 1


class _Capture:
    def __init__(self):
        self.text = ""

    def write(self, text):
        self.text += text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("digests", nargs="*", type=Path, help="two digests of scripts/layout_digest.tcl")
    parser.add_argument("--self-test", action="store_true", help="compare built-in digests with faults")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if len(args.digests) != 2:
        parser.error("two digests or --self-test are needed")
    return report(*args.digests)


if __name__ == "__main__":
    sys.exit(main())
