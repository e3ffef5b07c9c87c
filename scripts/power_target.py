#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_target.py
# Block workload power against its target
# ----------------------------------------------------------------------
"""Reads the top's sign-off report and checks the block's workload power
(figure power_mw, typical corner) against the target of the specification
(Section 8.4). Each slice's figure is printed beside it."""

import argparse
import json
import math
import sys
import tempfile
from pathlib import Path

TARGET_MW = 79.9


def figure(report, name):
    data = json.loads(Path(report).read_text())
    value = data.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
        raise ValueError(f"{report} has no usable figure {name}")
    return float(value)


def check(top_report, slice_report, target):
    block = figure(top_report, "power_mw")
    slice_mw = figure(slice_report, "power_mw")
    own = block - 4 * slice_mw
    print(f"power: block {block:.2f} mW, slice {slice_mw:.2f} mW, top's own with its banks {own:.2f} mW, "
          f"target {target:.1f} mW")
    if own < 0:
        raise ValueError("the top's figure is below four slices, so the two reports do not belong together")
    return block <= target


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)

        def report(name, figures):
            path = folder / name
            path.write_text(json.dumps({"figures": figures}))
            return path

        cases = [
            ("within the target", report("a.json", {"power_mw": 70.0}), report("b.json", {"power_mw": 16.0}), True),
            ("over the target", report("c.json", {"power_mw": 88.76}), report("d.json", {"power_mw": 19.98}), False),
            ("no figure", report("e.json", {"clock_power_mw": 3.0}), report("f.json", {"power_mw": 16.0}), None),
            ("slices above the block", report("g.json", {"power_mw": 50.0}), report("h.json", {"power_mw": 16.0}), None),
        ]
        for name, top, part, expected in cases:
            try:
                result = check(top, part, TARGET_MW)
            except ValueError as error:
                result = None
                print(f"power self-test: {name}: {error}")
            if result != expected:
                print(f"power self-test: {name} gave {result}, expected {expected}")
                failures += 1
    print("POWER SELF-TEST PASS" if failures == 0 else "POWER SELF-TEST FAIL")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/dtu_top/report.json")
    parser.add_argument("--slice", default="build/signoff/dtu_slice/report.json")
    parser.add_argument("--target", type=float, default=TARGET_MW)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    try:
        passed = check(arguments.top, arguments.slice, arguments.target)
    except (OSError, ValueError) as error:
        print(f"power: {error}")
        passed = False
    print("POWER TARGET PASS" if passed else "POWER TARGET FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
