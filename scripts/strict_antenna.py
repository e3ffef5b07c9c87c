#!/usr/bin/env python3
# ----------------------------------------------------------------------
# strict_antenna.py
# Antenna check with a strict copy of the kit's deck
# ----------------------------------------------------------------------
"""Runs a strict copy of the kit's KLayout antenna deck on a GDS and
judges the markers by their antenna ratio."""

import argparse
import contextlib
import io
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from dataclasses import dataclass
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
DECK_FOLDER = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# ======================================================================
# Deck
# ======================================================================
# The kit's deck treats a net as protected when a diode joins it on any
# layer. The copy sets the diode flag to 0 everywhere and zeroes a
# layer's ratio only when the diode is already joined at that layer, so
# a diode that only a higher metal reaches protects nothing below it.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

# ======================================================================
# Rules
# ======================================================================
# A marker stands when its ratio is at most 10% over its rule's limit
# (220 against the metal limit of 200). The limit is read from the
# rule's description in the report.
MARGIN = 1.10

METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{layer}" for layer in METALS for rule in "be"]
         + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])
LIMIT_TEXT = re.compile(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")
TAGGED_VALUE = re.compile(r"\[#(\w+)\]\s*\w+:\s*(\S+)\s*$")


class Failure(Exception):
    pass


def ratio_tag(rule):
    """Property holding the ratio that a rule judges."""
    if rule in ("Ant.a", "Ant.c"):
        return "ratio"
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", rule)
    if not match:
        return None
    kind, layer = match.groups()
    layers, first = (METALS, "m1") if kind in "be" else (VIAS, "v1")
    if layer not in layers:
        return None
    if layers[layer] == first:
        return "m1_ratio" if first == "m1" else "sum_v1"
    return f"sum_{first}_{layers[layer]}"


# ======================================================================
# Report reading
# ======================================================================
@dataclass
class Marker:
    rule: str
    cell: str
    ratio: float
    shape: str


def category_path(text):
    """('Ant.b_Metal1',) from "'Ant.b_Metal1'", one entry a level."""
    parts = re.findall(r"'((?:[^'\\]|\\.)*)'|([^.']+)", text or "")
    return tuple(quoted or plain for quoted, plain in parts)


def read_report(path):
    """Rule descriptions by category, the top cell and every marker."""
    if not path.is_file():
        raise Failure(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise Failure(f"report {path} does not parse ({error})")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise Failure(f"report {path} is not a KLayout report with categories and items")

    descriptions = {}

    def walk(node, prefix):
        for category in node.findall("category"):
            path_here = prefix + (category.findtext("name") or "",)
            descriptions[path_here] = category.findtext("description") or ""
            children = category.find("categories")
            if children is not None:
                walk(children, path_here)

    walk(root.find("categories"), ())

    markers = []
    for item in root.find("items").findall("item"):
        rule = ".".join(category_path(item.findtext("category")))
        tagged, shapes = {}, []
        for value in item.iter("value"):
            match = TAGGED_VALUE.match(value.text or "")
            if match:
                tagged[match[1]] = match[2]
            else:
                shapes.append(value.text or "")
        tag = ratio_tag(rule)
        ratio = None
        if tag in tagged:
            with contextlib.suppress(ValueError):
                ratio = float(tagged[tag])
            if ratio is not None and not math.isfinite(ratio):
                ratio = None
        markers.append(Marker(rule, item.findtext("cell") or "", ratio, shapes[0] if shapes else ""))
    rules = {".".join(key): text for key, text in descriptions.items()}
    return rules, root.findtext("top-cell") or "", markers


# ======================================================================
# Verdict
# ======================================================================
def judge(path, top):
    """Prints the marker count of every rule and returns the problems."""
    rules, report_top, markers = read_report(path)
    problems = []
    if report_top != top:
        problems.append(f"the report is for the cell {report_top!r}, not {top!r}")
    if missing := [rule for rule in RULES if rule not in rules]:
        problems.append(f"the report lacks the rules {', '.join(missing)}")

    allowed = {}
    for rule, description in rules.items():
        match = LIMIT_TEXT.search(description)
        allowed[rule] = float(match[1]) * MARGIN if match and ratio_tag(rule) else None

    print(f"{'rule':16} {'markers':>7} {'over':>5} {'worst':>9} {'allowed':>8}")
    for rule in sorted(rules, key=lambda name: RULES.index(name) if name in RULES else len(RULES)):
        found = [marker for marker in markers if marker.rule == rule]
        ratios = [marker.ratio for marker in found if marker.ratio is not None]
        over = [marker for marker in found if marker.ratio is None or allowed[rule] is None
                or marker.ratio > allowed[rule]]
        worst = f"{max(ratios):9.2f}" if ratios else f"{'-':>9}"
        limit = f"{allowed[rule]:8.1f}" if allowed[rule] is not None else f"{'-':>8}"
        print(f"{rule:16} {len(found):7d} {len(over):5d} {worst} {limit}")

    for marker in markers:
        limit = allowed.get(marker.rule)
        where = f"{marker.rule} in {marker.cell} at {marker.shape[:70]}"
        if marker.rule not in rules:
            problems.append(f"{where}: rule not described in the report")
        elif marker.ratio is None:
            problems.append(f"{where}: no ratio to judge")
        elif limit is None:
            problems.append(f"{where}: ratio {marker.ratio:.2f}, no limit in the rule's description")
        elif marker.ratio > limit:
            problems.append(f"{where}: ratio {marker.ratio:.2f} over {limit:.1f}")
    return problems


# ======================================================================
# Run
# ======================================================================
def make_deck(source, target):
    text = source.read_text()
    for old, new in DECK_EDITS:
        if (count := text.count(old)) != 1:
            raise Failure(f"{source}: '{old}' found {count} times, expected once; the kit's deck has changed")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(lambda _: f"script_dir = '{source.parent}'", text)
    if count != 1:
        raise Failure(f"{source}: script_dir set {count} times, expected once; the kit's deck has changed")
    target.write_text(text)


def run_deck(deck, gds, top, report, log, timeout, threads):
    klayout = shutil.which("klayout")
    if not klayout:
        raise Failure("klayout is not on the PATH")
    if not gds.is_file():
        raise Failure(f"no GDS {gds}")
    report.unlink(missing_ok=True)
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"klayout stopped after the time-out of {timeout:.0f} s; see {log}")
    print(f"strict_antenna: klayout ran {time.time() - started:.0f} s, log {log}")
    errors = [line.rstrip() for line in open(log, errors="replace") if line.startswith("ERROR")]
    if result.returncode != 0 or errors:
        raise Failure(f"klayout exited with {result.returncode}: {(errors or ['see ' + str(log)])[0]}")


def check(args):
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    deck = out / "antenna_strict.drc"
    report = out / f"{args.top}_antenna_strict.lyrdb"
    try:
        make_deck(DECK_FOLDER / "antenna.drc", deck)
        run_deck(deck, args.gds.resolve(), args.top, report, out / f"{args.top}_antenna_strict.log",
                 args.timeout, args.threads)
        print(f"strict_antenna: {args.top} in {args.gds}, report {report}")
        problems = judge(report, args.top)
    except (Failure, OSError) as error:
        problems = [str(error)]
    for problem in problems[:40]:
        print(f"STRICT ANTENNA FAIL {problem}")
    if len(problems) > 40:
        print(f"STRICT ANTENNA FAIL ... and {len(problems) - 40} more")
    print("STRICT ANTENNA PASS" if not problems else f"STRICT ANTENNA FAIL {len(problems)} problems")
    return 1 if problems else 0


# ======================================================================
# Self-test
# ======================================================================
def sample_report(markers, top="dtu_top", rules=RULES):
    """A report as the strict deck writes it, with markers (rule, {tag: text})."""
    limits = {"a": "200.0", "b": "200.0", "c": "20.0", "d": "20.0", "e": "20000.0", "f": "500", "g": "0.16"}
    lines = ['<?xml version="1.0" encoding="utf-8"?>', "<report-database>",
             " <description>DRC Run Report at</description>", f" <top-cell>{top}</top-cell>", " <categories>"]
    for rule in rules:
        kind = rule[4]
        limit = f" = {limits[kind]}." if kind in "bdef" else (f": {limits[kind]}" if kind in "acg" else "")
        lines += ["  <category>", f"   <name>{rule}</name>",
                  f"   <description>7.1 {rule}: Max. ratio{limit}</description>",
                  "   <categories>", "   </categories>", "  </category>"]
    lines += [" </categories>", " <items>"]
    for rule, values in markers:
        lines += ["  <item>", f"   <category>'{rule}'</category>", f"   <cell>{top}</cell>", "   <values>",
                  "    <value>polygon: (10.435,0;10.435,1;10.565,1;10.565,0)</value>"]
        lines += [f"    <value>[#{tag}] float: {text}</value>" for tag, text in values.items()]
        lines += ["   </values>", "  </item>"]
    lines += [" </items>", "</report-database>"]
    return "\n".join(lines) + "\n"


def self_test():
    standing = [("Ant.b_Metal1", {"m1_ratio": "211.53", "has_diode": "0"}),
                ("Ant.b_Metal3", {"m1_ratio": "150", "sum_m1_m2": "190", "sum_m1_m3": "219.9"}),
                ("Ant.d_Via2", {"v1_ratio": "8", "sum_v1": "8", "sum_v1_v2": "21.5"}),
                ("Ant.a", {"agate": "0.13", "ametal": "27.3", "ratio": "210", "max_ratio": "200"})]
    good = sample_report(standing)
    cases = [
        ("clean", sample_report([]), True, ""),
        ("within margin", good, True, ""),
        ("metal over", sample_report(standing + [("Ant.b_TopMetal2", {"m1_ratio": "90", "sum_m1_tm2": "307.7"})]),
         False, "ratio 307.70 over 220.0"),
        ("first metal over", sample_report([("Ant.b_Metal1", {"m1_ratio": "220.01"})]), False, "over 220.0"),
        ("via over", sample_report([("Ant.d_TopVia1", {"sum_v1_tv1": "22.4"})]), False, "over 22.0"),
        ("contact over", sample_report([("Ant.c", {"ratio": "25", "max_ratio": "20"})]), False, "over 22.0"),
        ("ratio missing", sample_report([("Ant.b_Metal2", {"m1_ratio": "150"})]), False, "no ratio"),
        ("ratio unreadable", sample_report([("Ant.b_Metal4", {"sum_m1_m4": "n/a"})]), False, "no ratio"),
        ("ratio not finite", sample_report([("Ant.b_Metal5", {"sum_m1_m5": "nan"})]), False, "no ratio"),
        ("rule without ratio", sample_report([("Ant.g", {})]), False, "no ratio"),
        ("unknown rule", sample_report([("Ant.z", {"m1_ratio": "1"})]), False, "not described"),
        ("rules missing", sample_report([], rules=RULES[:10]), False, "lacks the rules"),
        ("other top cell", sample_report([], top="dtu_slice"), False, "not 'dtu_top'"),
        ("truncated", good[:len(good) // 2], False, "does not parse"),
        ("empty file", "", False, "does not parse"),
        ("other XML", "<report/>\n", False, "not a KLayout report"),
        ("no report", None, False, "no report"),
    ]

    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, text, clean, reason in cases:
            path = Path(folder) / f"{name.replace(' ', '_')}.lyrdb"
            if text is not None:
                path.write_text(text)
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    problems = judge(path, "dtu_top")
            except Failure as error:
                problems = [str(error)]
            ok = (not problems) == clean and reason in " ".join(problems)
            passed += ok
            failed += not ok
            verdict = "ok" if ok else "WRONG"
            print(f"{verdict:5} {name:18} {'good' if clean else 'bad'} report: {len(problems)} problems")
            for problem in problems[:2]:
                print(f"      {problem}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# ======================================================================
# Main
# ======================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, help="layout to check")
    parser.add_argument("--top", default="dtu_top", help="top cell of the layout")
    parser.add_argument("--out", type=Path, default=PROJECT / "build/strict_antenna",
                        help="folder for the deck, the report and the log")
    parser.add_argument("--timeout", type=float, default=3 * 3600.0, help="seconds KLayout may run")
    parser.add_argument("--threads", type=int, default=4, help="KLayout threads")
    parser.add_argument("--self-test", action="store_true", help="judge built-in reports, good and bad")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.gds:
        parser.error("--gds or --self-test is needed")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
