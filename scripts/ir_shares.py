#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_shares.py
# IR-drop shares of the slice and top grids
# ----------------------------------------------------------------------
"""Adds the static IR drop of a slice and of the top's grid on each rail."""

import argparse
import contextlib
import io
import json
import math
import re
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# ======================================================================
# Budget
# ======================================================================
# Drops in percent of the supply. The top's grid and a slice's own grid
# are in series, so their drops add on every rail.
LEVELS = (
    ("slice", "dtu_slice", 2.0),
    ("top", "dtu_top", 1.0),
)
RAIL_LIMIT = 3.0
RAILS = ("VDD", "VSS")

DROP_TEXT = re.compile(r"\s*(?P<percent>[-+\w.]+)\s*%\s*\(at most (?P<limit>[-+\w.]+)\)")


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if math.isfinite(value) else None


# ======================================================================
# Report reading
# ======================================================================
def read_level(path, design):
    """Drops by rail, the feed notes and the problems found in one report."""
    drops, notes, problems = {}, None, []
    if not path.is_file():
        return drops, notes, [f"{design}: report {path} does not exist"]
    try:
        report = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        return drops, notes, [f"{design}: report {path} does not parse ({error})"]
    if not isinstance(report, dict):
        return drops, notes, [f"{design}: report {path} is not a JSON object"]

    if report.get("top") != design:
        problems.append(f"{design}: report {path} is for {report.get('top')!r}")
    checks = report.get("checks")
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not isinstance(check, dict):
        skipped = "ir" in (report.get("not_run") or [])
        return drops, notes, problems + [f"{design}: the ir check {'did not run' if skipped else 'is missing'}"]
    if check.get("status") != "pass":
        problems.append(f"{design}: the ir check is {check.get('status')!r}, not 'pass'")
    notes = [note for note in check.get("notes") or [] if isinstance(note, str)]

    items = {item.get("name"): item for item in check.get("items") or [] if isinstance(item, dict)}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"{design}: no drop/{rail} item")
            continue
        if item.get("status") != "pass":
            problems.append(f"{design}: drop/{rail} is {item.get('status')!r}, not 'pass'")
        text = item.get("text")
        match = DROP_TEXT.match(text) if isinstance(text, str) else None
        percent = number(match["percent"]) if match else None
        if percent is None or percent < 0:
            problems.append(f"{design}: drop/{rail} gives no drop: {text!r}")
            continue
        drops[rail] = {"percent": percent, "limit": number(match["limit"])}
    return drops, notes, problems


# ======================================================================
# Shares
# ======================================================================
def judge(paths):
    """Prints the table and returns every problem found."""
    found, problems = {}, []
    for role, design, share in LEVELS:
        drops, notes, level_problems = read_level(paths[role], design)
        found[role] = drops
        problems += level_problems
        print(f"{design:9} {paths[role]}")
        for note in [] if notes is None else notes or ["none given"]:
            print(f"          feed: {note}")
        for rail, drop in drops.items():
            if drop["limit"] is not None and drop["limit"] != share:
                print(f"          note: sign-off judged drop/{rail} against {drop['limit']:g} %, the share is {share:g} %")

    print()
    print(f"{'rail':5} {'slice %':>8} {'share':>6} {'top %':>8} {'share':>6} {'sum %':>8} {'limit':>6}")
    for rail in RAILS:
        cells, total = [], 0.0
        for role, design, share in LEVELS:
            drop = found[role].get(rail)
            if drop is None:
                cells.append(f"{'-':>8} {share:6.1f}")
                total = None
                continue
            cells.append(f"{drop['percent']:8.4f} {share:6.1f}")
            if drop["percent"] > share:
                problems.append(f"{design}: drop/{rail} {drop['percent']:.4g} % is over its share of {share:g} %")
            if total is not None:
                total += drop["percent"]
        if total is not None and total > RAIL_LIMIT:
            problems.append(f"{rail}: {total:.4g} % in all is over {RAIL_LIMIT:g} %")
        shown = "-" if total is None else f"{total:.4f}"
        print(f"{rail:5} {' '.join(cells)} {shown:>8} {RAIL_LIMIT:6.1f}")
    print()
    return problems


def run(paths):
    problems = judge(paths)
    for problem in problems:
        print(f"IR SHARES FAIL {problem}")
    print("IR SHARES PASS" if not problems else f"IR SHARES FAIL {len(problems)} problems")
    return 1 if problems else 0


# ======================================================================
# Self-test
# ======================================================================
def sample_report(design, drops, status="pass", notes=None, rails=RAILS, texts=None):
    limit = {name: share for _, name, share in LEVELS}[design]
    items = []
    for rail in rails:
        text = (texts or {}).get(rail, f"{drops.get(rail, 0.0):.5g} % (at most {limit:g}), 0.2 mV at u_cell (10, 20)")
        items.append({"name": f"drop/{rail}", "status": status, "text": text})
    check = {"status": status, "items": items, "figures": {},
             "notes": notes if notes is not None else [f"static, with ideal supplies: VDD at {design} feed"]}
    return {"name": design, "top": design, "verdict": "FAIL", "not_run": [], "checks": {"ir": check}}


def self_test():
    good_slice = sample_report("dtu_slice", {"VDD": 0.0165, "VSS": 0.0275})
    good_top = sample_report("dtu_top", {"VDD": 0.62, "VSS": 0.58})
    no_ir = dict(sample_report("dtu_top", {}), checks={"lock": {"status": "pass"}}, not_run=["ir"])
    cases = [
        ("good", good_slice, good_top, True, ""),
        ("at the shares", sample_report("dtu_slice", {"VDD": 2.0, "VSS": 1.5}),
         sample_report("dtu_top", {"VDD": 1.0, "VSS": 1.0}), True, ""),
        ("slice over", sample_report("dtu_slice", {"VDD": 2.05, "VSS": 0.1}), good_top, False, "over its share of 2"),
        ("top over", good_slice, sample_report("dtu_top", {"VDD": 0.2, "VSS": 1.2}), False, "over its share of 1"),
        ("sum over", sample_report("dtu_slice", {"VDD": 2.2, "VSS": 0.1}),
         sample_report("dtu_top", {"VDD": 0.9, "VSS": 0.1}), False, "in all is over 3"),
        ("slice missing", None, good_top, False, "does not exist"),
        ("top missing", good_slice, None, False, "does not exist"),
        ("not JSON", "{ checks: ", good_top, False, "does not parse"),
        ("not an object", "[1, 2]", good_top, False, "not a JSON object"),
        ("reports swapped", good_top, good_slice, False, "is for"),
        ("ir not run", good_slice, no_ir, False, "did not run"),
        ("ir missing", good_slice, dict(good_top, checks={}), False, "is missing"),
        ("ir failed", sample_report("dtu_slice", {"VDD": 0.1, "VSS": 0.1}, status="fail"), good_top, False, "not 'pass'"),
        ("ir errored", good_slice, sample_report("dtu_top", {"VDD": 0.1, "VSS": 0.1}, status="error"), False,
         "not 'pass'"),
        ("rail missing", sample_report("dtu_slice", {"VDD": 0.1}, rails=("VDD",)), good_top, False, "no drop/VSS"),
        ("no value", good_slice,
         sample_report("dtu_top", {"VDD": 0.1}, texts={"VSS": "no value was measured (got None)"}), False,
         "gives no drop"),
        ("bad figure", sample_report("dtu_slice", {"VSS": 0.1}, texts={"VDD": "0.1x % (at most 2), 1 mV"}),
         good_top, False, "gives no drop"),
        ("not a number", sample_report("dtu_slice", {"VSS": 0.1}, texts={"VDD": "nan % (at most 2), 1 mV"}),
         good_top, False, "gives no drop"),
        ("no text", sample_report("dtu_slice", {"VSS": 0.1}, texts={"VDD": None}), good_top, False,
         "gives no drop"),
    ]

    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, slice_report, top_report, clean, reason in cases:
            paths = {}
            for role, report in (("slice", slice_report), ("top", top_report)):
                paths[role] = Path(folder) / f"{name.replace(' ', '_')}_{role}.json"
                if report is not None:
                    paths[role].write_text(report if isinstance(report, str) else json.dumps(report))
            with contextlib.redirect_stdout(io.StringIO()):
                problems = judge(paths)
            ok = (not problems) == clean and reason in " ".join(problems)
            passed += ok
            failed += not ok
            verdict = "ok" if ok else "WRONG"
            print(f"{verdict:5} {name:16} {'good' if clean else 'bad'} reports: {len(problems)} problems")
            for problem in problems[:3]:
                print(f"      {problem}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# ======================================================================
# Main
# ======================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", type=Path, default=PROJECT / "build/signoff/dtu_slice/report.json",
                        help="sign-off report of dtu_slice")
    parser.add_argument("--top", type=Path, default=PROJECT / "build/signoff/dtu_top/report.json",
                        help="sign-off report of dtu_top")
    parser.add_argument("--self-test", action="store_true", help="judge built-in reports, good and bad")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    return run({"slice": args.slice, "top": args.top})


if __name__ == "__main__":
    sys.exit(main())
