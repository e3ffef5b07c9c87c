#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_check.py
# Hand-off folder timed as an integrator reads it
# ----------------------------------------------------------------------
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "handoff_check.tcl"
LEVEL_CORNERS = {"dtu_top": ("slow", "fast"), "dtu_slice": ("slow", "typ", "fast")}
CASES = [(level, mode, corner)
         for level, corners in LEVEL_CORNERS.items()
         for mode in ("func", "shift")
         for corner in corners]
SESSION_TIMEOUT = 1800

# Every view of a hand-off, whatever its manifest lists
VIEWS = ["gds/dtu_top.gds", "netlist/dtu_top.v", "netlist/dtu_slice.v",
         "lef/dtu_top.lef", "lef/dtu_slice.lef"]
VIEWS += [f"spef/{level}_{corner}.spef" for level, corners in LEVEL_CORNERS.items() for corner in corners]
VIEWS += [f"lib/{level}_{corner}.lib" for level, corners in LEVEL_CORNERS.items() for corner in corners]
VIEWS += [f"sdc/{level}_{mode}.sdc" for level in LEVEL_CORNERS for mode in ("func", "shift")]
SDC_TITLE = r"# (dtu_top|dtu_slice), (func|shift) mode: constraints/\1/\2\.sdc at commit [0-9a-f]{7,}, resolved on \S+ of run \S+"


# ======================================================================
# Views
# ======================================================================
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_views(folder):
    failures = []
    manifest_file = folder / "MANIFEST.json"
    sums_file = folder / "SHA256SUMS"
    if not manifest_file.is_file():
        return ["missing MANIFEST.json"]
    if not sums_file.is_file():
        return ["missing SHA256SUMS"]

    manifest = json.loads(manifest_file.read_text())
    for key in ("run", "commit"):
        if not manifest.get(key):
            failures.append(f"MANIFEST.json names no {key}")
    for name in sorted(set(VIEWS) | {view["file"] for view in manifest["views"]}):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"missing view {name}")
        elif name.startswith("sdc/"):
            with open(path) as stream:
                title = stream.readline().rstrip("\n")
            if not re.fullmatch(SDC_TITLE, title):
                failures.append(f"{name} does not begin with its source and run: {title!r}")

    listed = set()
    for number, line in enumerate(sums_file.read_text().splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64})  \./(\S+)", line)
        if not match:
            failures.append(f"SHA256SUMS line {number} unreadable: {line!r}")
            continue
        expected, name = match.groups()
        listed.add(name)
        path = folder / name
        if path.is_file() and digest(path) != expected:
            failures.append(f"checksum of {name} differs from SHA256SUMS")

    present = {str(path.relative_to(folder)) for path in folder.rglob("*")
               if path.is_file() and path.name != "SHA256SUMS"}
    for name in sorted(present - listed):
        failures.append(f"{name} is not in SHA256SUMS")
    for view in manifest["views"]:
        if view["file"] not in listed:
            failures.append(f"view {view['file']} is not in SHA256SUMS")
    return failures


# ======================================================================
# Timing sessions
# ======================================================================
def run_case(folder, liberty, logs, case):
    level, mode, corner = case
    label = f"{level} {mode} {corner}"
    environment = dict(os.environ, HANDOFF_DIR=str(folder), HANDOFF_LIBERTY=str(liberty),
                       HANDOFF_LEVEL=level, HANDOFF_MODE=mode, HANDOFF_CORNER=corner)
    log = logs / f"{level}_{mode}_{corner}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", str(SESSION)],
                                env=environment, cwd=logs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=SESSION_TIMEOUT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\nFAIL {label}: time-out after {SESSION_TIMEOUT} s\n"
        status = -1
    except FileNotFoundError:
        output, status = f"FAIL {label}: sta not found\n", -1
    log.write_text(output)

    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("FAIL ")]
    summary = next((line for line in lines if re.match(rf"HANDOFF {label} setup ", line)), None)
    passed = status == 0 and not failures and f"HANDOFF {label} pass" in lines and summary
    if not passed and not failures:
        failures.append(f"FAIL {label}: session ended with status {status} and no pass line, see {log}")
    return case, bool(passed), summary, failures, time.monotonic() - start


def check(folder, liberty, logs, jobs, cases=CASES, quiet=False):
    logs.mkdir(parents=True, exist_ok=True)
    failures = [f"FAIL views: {message}" for message in check_views(folder)]
    for line in failures:
        print(line)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda case: run_case(folder, liberty, logs, case), cases))
    for case, passed, summary, case_failures, elapsed in results:
        if not quiet:
            print(f"{summary or 'HANDOFF ' + ' '.join(case) + ' no timing'} ({elapsed:.0f} s)")
        for line in case_failures:
            print(line)
        failures.extend(case_failures)
    return failures


# ======================================================================
# Self-test
# ======================================================================
# Every fault goes into a copy made of links, with the broken file
# written in place of its link and SHA256SUMS written again, so that each
# copy holds exactly one fault.
def linked_copy(source, target):
    if target.exists():
        shutil.rmtree(target)
    for path in source.rglob("*"):
        if path.is_file():
            link = target / path.relative_to(source)
            link.parent.mkdir(parents=True, exist_ok=True)
            link.symlink_to(path.resolve())


def rewrite(copy, name, edit):
    path = copy / name
    text = path.read_text()
    changed = edit(text)
    if changed == text:
        raise RuntimeError(f"self-test: the fault left {name} unchanged")
    path.unlink()
    path.write_text(changed)


def write_sums(copy):
    names = sorted(str(path.relative_to(copy)) for path in copy.rglob("*")
                   if path.is_file() and path.name != "SHA256SUMS")
    (copy / "SHA256SUMS").unlink()
    (copy / "SHA256SUMS").write_text("".join(f"{digest(copy / name)}  ./{name}\n" for name in names))


def drop_loaded_net(text):
    # First net with a load pin (*I ... I) in its connections
    for match in re.finditer(r"\*D_NET .*?\*END\n", text, re.S):
        if re.search(r"^\*I \S+ I\b", match.group(0), re.M):
            return text[:match.start()] + text[match.end():]
    return text


FAULTS = [
    ("clean copy", None, None, ("dtu_slice", "func", "slow"), None),
    ("missing SPEF", "spef/dtu_slice_fast.spef", "remove", ("dtu_slice", "func", "fast"),
     r"missing view spef/dtu_slice_fast\.spef"),
    ("renamed port in SDC", "sdc/dtu_slice_func.sdc",
     lambda text: text.replace("[get_ports {smp_valid}]", "[get_ports {smp_valid_renamed}]"),
     ("dtu_slice", "func", "slow"), r"constraints: Warning.*smp_valid_renamed.*not found"),
    ("net dropped from SPEF", "spef/dtu_slice_slow.spef", drop_loaded_net,
     ("dtu_slice", "func", "slow"), r"drivers with a load have no parasitics"),
    ("clock period cut", "sdc/dtu_slice_func.sdc",
     lambda text: text.replace("-period 8.3330", "-period 4.0000"),
     ("dtu_slice", "func", "slow"), r"negative slack"),
    ("renamed pin in top abstract", "lef/dtu_top.lef",
     lambda text: re.sub(r"^(  (PIN|END) )epoch_strobe$", r"\1epoch_gate", text, flags=re.M),
     ("dtu_top", "func", "slow"), r"signal pins of lef/dtu_top\.lef differ"),
    ("changed file, old checksum", "sdc/dtu_slice_shift.sdc", "keep sums", None,
     r"checksum of sdc/dtu_slice_shift\.sdc differs"),
]


def self_test(folder, liberty, logs, jobs):
    failures = []
    for number, (name, target, fault, case, expected) in enumerate(FAULTS):
        copy = logs / f"fault_{number}"
        linked_copy(folder, copy)
        if fault == "remove":
            (copy / target).unlink()
        elif fault == "keep sums":
            rewrite(copy, target, lambda text: text + "# changed after the sums were written\n")
        elif fault is not None:
            rewrite(copy, target, fault)
            write_sums(copy)

        found = check(copy, liberty, logs / f"fault_{number}_logs", jobs, [case] if case else [], quiet=True)
        if expected is None:
            verdict = "pass" if not found else "FAIL"
            print(f"self-test {name}: {'passes' if not found else 'fails'} ({len(found)} FAIL lines)")
        else:
            hits = [line for line in found if re.search(expected, line)]
            verdict = "pass" if hits else "FAIL"
            print(f"self-test {name}: {hits[0] if hits else 'expected FAIL line missing'}")
        if verdict == "FAIL":
            failures.append(name)
            for line in found:
                print(f"    {line}")
        shutil.rmtree(copy)
    return failures


# ======================================================================
# Main
# ======================================================================
def main():
    parser = argparse.ArgumentParser(description="Time the hand-off views in plain OpenSTA")
    parser.add_argument("--dir", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--liberty", type=Path, default=ROOT / "build/platform/ihp-sg13g2/lib")
    parser.add_argument("--logs", type=Path, help="session logs, default DIR.work/check")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    folder = args.dir.absolute()
    logs = (args.logs or Path(f"{folder}.work") / "check").absolute()
    if not folder.is_dir():
        print(f"FAIL views: no hand-off folder {folder}")
        print("HANDOFF FAIL")
        return 1
    start = time.monotonic()

    if args.self_test:
        failures = self_test(folder, args.liberty.absolute(), logs / "self_test", args.jobs)
        print(f"self-test: {len(FAULTS) - len(failures)} of {len(FAULTS)} as expected, "
              f"{time.monotonic() - start:.0f} s")
        print("HANDOFF SELF-TEST PASS" if not failures else "HANDOFF SELF-TEST FAIL")
        return 1 if failures else 0

    failures = check(folder, args.liberty.absolute(), logs, args.jobs)
    print(f"hand-off check: {len(CASES)} sessions, {time.monotonic() - start:.0f} s, logs in {logs}")
    print("HANDOFF PASS" if not failures else "HANDOFF FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
