#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_summary.py
# Checks a power estimate's reports and prints its summary
# ----------------------------------------------------------------------
"""Reads the reports of scripts/power_estimate.tcl in one folder, checks
that every one is present and complete and that the activity reached
enough pins, and prints the POWER ESTIMATE line."""

import argparse
import csv
import json
import re
import shutil
import sys
import tempfile
from pathlib import Path

MIN_ANNOTATED = 0.95
GROUPS = ("clock", "sequential", "combinational", "macro", "pad", "total")
KINDS = ("internal", "switching", "leakage", "total")
BLOCKS = {"dtu_slice"}


class Failure(Exception):
    pass


def read_groups(path):
    if not path.exists() or path.stat().st_size == 0:
        raise Failure(f"missing report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    groups = {}
    for group in GROUPS:
        entry = report.get(group.capitalize())
        if not isinstance(entry, dict) or any(not isinstance(entry.get(kind), (int, float)) for kind in KINDS):
            raise Failure(f"{path} has no complete {group} group")
        groups[group] = {kind: entry[kind] * 1e3 for kind in KINDS}
    return groups


def read_annotation(path):
    if not path.exists():
        raise Failure(f"missing report {path}")
    match = re.fullmatch(r"annotated (\d+) of (\d+) pins\n?", path.read_text())
    if not match:
        raise Failure(f"{path} cannot be read: {path.read_text()[:80]!r}")
    annotated, total = int(match.group(1)), int(match.group(2))
    if total == 0:
        raise Failure(f"{path} counts no pins")
    return annotated, total


def read_instances(path):
    if not path.exists() or path.stat().st_size == 0:
        raise Failure(f"missing report {path}")
    rows = list(csv.reader(path.open()))
    if rows[0] != ["instance", "cell", "internal", "switching", "leakage", "total"]:
        raise Failure(f"{path} has the header {rows[0]}")
    blocks = 0.0
    total = 0.0
    for number, row in enumerate(rows[1:], 2):
        try:
            value = float(row[5]) * 1e3
        except (IndexError, ValueError):
            raise Failure(f"{path} line {number} cannot be read: {row}")
        total += value
        if row[1] in BLOCKS:
            blocks += value
    if len(rows) < 2:
        raise Failure(f"{path} lists no instances")
    return len(rows) - 1, total, blocks


def summary(folder, level, stage):
    groups = read_groups(folder / "power.json")
    annotated, pins = read_annotation(folder / "annotation.txt")
    count, instances_total, blocks = read_instances(folder / "instances.csv")

    share = annotated / pins
    if share < MIN_ANNOTATED:
        raise Failure(f"activity reaches {annotated} of {pins} pins ({share:.1%}), below {MIN_ANNOTATED:.0%}")
    if abs(instances_total - groups["total"]["total"]) > 1e-3 * max(groups["total"]["total"], 1e-9):
        raise Failure(f"instances add up to {instances_total:.4f} mW, the report to {groups['total']['total']:.4f} mW")

    fields = [f"total_mw={groups['total']['total']:.3f}"]
    fields += [f"{group}_mw={groups[group]['total']:.3f}" for group in ("clock", "sequential", "combinational", "macro")]
    fields += [f"{kind}_mw={groups['total'][kind]:.3f}" for kind in ("internal", "switching", "leakage")]
    if level == "dtu_top":
        fields.append(f"slices_mw={blocks:.3f}")
        fields.append(f"own_mw={groups['total']['total'] - blocks:.3f}")
    fields.append(f"annotated={share:.1%}")
    fields.append(f"instances={count}")
    return f"POWER ESTIMATE {level} {stage} " + " ".join(fields)


# ======================================================================
# Self-test
# ======================================================================

def truncate(path):
    # Half the rows are cut, because the last rows of a netlist can be
    # hold buffers whose power is below the check's tolerance.
    lines = path.read_text().splitlines()
    path.write_text("\n".join(lines[:len(lines) // 2]) + "\n")


def self_test(folder, level, stage):
    """Each damaged copy of a good folder must fail."""
    summary(folder, level, stage)
    damages = {
        "no power.json": lambda work: (work / "power.json").unlink(),
        "no clock group": lambda work: (work / "power.json").write_text(
            json.dumps({key: value for key, value in json.loads((work / "power.json").read_text()).items()
                        if key != "Clock"})),
        "low annotation": lambda work: (work / "annotation.txt").write_text("annotated 94 of 100 pins\n"),
        "unparsed annotation": lambda work: (work / "annotation.txt").write_text("annotated all pins\n"),
        "truncated instances": lambda work: truncate(work / "instances.csv"),
        "bad instance line": lambda work: (work / "instances.csv").open("a").write("u_broken,sg13g2_inv_1,x,y\n"),
    }
    failed = []
    for name, damage in damages.items():
        with tempfile.TemporaryDirectory() as scratch:
            work = Path(scratch)
            for report in ("power.json", "annotation.txt", "instances.csv"):
                shutil.copy(folder / report, work / report)
            damage(work)
            try:
                summary(work, level, stage)
                failed.append(name)
                print(f"power_summary self-test: {name} passed, expected a failure")
            except Failure as error:
                print(f"power_summary self-test: {name} fails as expected: {error}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--self-test", action="store_true", help="also check that damaged copies fail")
    args = parser.parse_args()
    try:
        if args.self_test and self_test(args.folder, args.level, args.stage):
            print("POWER ESTIMATE FAIL self-test")
            return 1
        print(summary(args.folder, args.level, args.stage))
    except Failure as error:
        print(f"POWER ESTIMATE FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
