#!/usr/bin/env python3
# ----------------------------------------------------------------------
# host_port_sim.py
# Builds and runs the host port testbench
# ----------------------------------------------------------------------
"""Register port rules of dtu_top under resets, run with Verilator."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SRAM_MODEL = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
BENCH = PROJECT / "tests/host_port/host_port_tb.sv"
RULES = (1, 2, 3, 4, 5, 6, 7, 8)
SHOWN = 8
READY = re.compile(r"RULE 7 INFO ready edge after (.+): ([0-9]+) at \+7, ([0-9]+) at \+8, ([0-9]+) outside$")


def digest(rule, failures):
    # First failure of each kind of trial, the label up to its first comma
    # without a trailing number
    kinds = {}
    for line in failures:
        label = line[len(f"RULE {rule} FAIL "):].split(":", 1)[0].split(",", 1)[0]
        kinds.setdefault(re.sub(r"\s*[0-9]+$", "", label), line)
    return list(kinds.values())[:SHOWN]


def build(work, rtl_root, jobs):
    design = json.loads((PROJECT / "designs/dtu_top.json").read_text())
    sources = [
        SRAM_MODEL / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        SRAM_MODEL / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        *sorted((PROJECT / "tb/models").glob("*.v")),
        *(rtl_root / name for name in design["files"]),
        BENCH,
    ]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print("host_port_sim: missing " + ", ".join(missing))
        return None

    # The bench's initial process becomes one coroutine of several MB of
    # C++, which g++ took over nine minutes to compile at Verilator's -Os.
    # It is built at -O0, because the runs are short.
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", "--Mdir", str(work / "obj"), "--top-module", "host_port_tb", "-o", "../host_port_tb",
        "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0",
        *map(str, sources),
    ]
    (work / "host_port_tb").unlink(missing_ok=True)
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    except FileNotFoundError:
        print("host_port_sim: verilator not found")
        return None
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "host_port_tb").is_file():
        print("\n".join((result.stdout + result.stderr).splitlines()[-30:]))
        return None
    print(f"host_port_sim: built in {time.time() - started:.0f} s, {len(sources)} files from {rtl_root}")
    return work / "host_port_tb"


def run(binary, work, rule, seed, timeout):
    log = work / f"rule{rule}_seed{seed}.log"
    started = time.time()
    try:
        result = subprocess.run([str(binary), f"+rule={rule}", f"+seed={seed}"], capture_output=True,
                                text=True, cwd=work, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or ""
        if isinstance(partial, bytes):
            partial = partial.decode(errors="replace")
        output = partial + f"\nRULE {rule} FAIL timed out after {timeout} s\n"
        code = -1
    log.write_text(output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith(f"RULE {rule} PASS") or line.startswith(f"RULE {rule} FAIL")]
    passed = code == 0 and bool(verdicts) and verdicts[-1] == f"RULE {rule} PASS" and len(verdicts) == 1
    return rule, seed, passed, lines, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-root", type=Path, default=PROJECT, help="tree holding rtl/")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/host_port")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--rules", type=int, nargs="+", choices=RULES, default=list(RULES))
    parser.add_argument("--jobs", type=int, default=4, help="build jobs and parallel runs, at most 4")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    args = parser.parse_args()

    started = time.time()
    jobs = max(1, min(args.jobs, 4))
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work, args.rtl_root.resolve(), jobs)
    if binary is None:
        print("host_port_sim: build failed")
        print("HOST PORT FAIL")
        return 1

    runs = [(rule, seed) for rule in args.rules for seed in args.seeds]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda item: run(binary, work, *item, args.timeout), runs))

    # Every run gets a line, and the first failing run of each rule its
    # digest
    failed = 0
    explained = set()
    for rule, seed, passed, lines, seconds in results:
        failures = [line for line in lines if line.startswith(f"RULE {rule} FAIL")
                    and not re.fullmatch(f"RULE {rule} FAIL [0-9]+ checks", line)]
        notes = [line[len(f"RULE {rule} INFO "):] for line in lines
                 if line.startswith(f"RULE {rule} INFO") and not line.startswith(f"RULE {rule} INFO seed ")]
        verdict = "pass" if passed else f"FAIL, {len(failures)} lines"
        print(f"rule {rule} seed {seed}: {verdict} ({seconds:.1f} s){''.join(f', {note}' for note in notes)}")
        if not passed:
            failed += 1
            if rule not in explained:
                explained.add(rule)
                if not failures:
                    failures = lines[-5:]
                for line in digest(rule, failures):
                    print(f"  {line}")
                print(f"  log {work}/rule{rule}_seed{seed}.log")

    # Ready edges of rule 7 over all its seeds
    ready = {}
    for rule, seed, passed, lines, seconds in results:
        for match in filter(None, map(READY.match, lines)):
            counts = ready.setdefault(match.group(1), [0, 0, 0])
            for index in range(3):
                counts[index] += int(match.group(index + 2))
    for label, counts in ready.items():
        print(f"host_port_sim: ready edge after {label}: {counts[0]} at +7, {counts[1]} at +8, {counts[2]} outside")

    print(f"host_port_sim: {len(results) - failed} of {len(results)} runs passed in {time.time() - started:.0f} s")
    print("HOST PORT PASS" if failed == 0 else "HOST PORT FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
