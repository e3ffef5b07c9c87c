#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_sim.py
# Gate-level workload run that records switching activity
# ----------------------------------------------------------------------
"""Runs the bench's workload with the slice or the top replaced by a flow
netlist, records one level's nets from the first release of rst_dsp_n to
the end of the run and writes their activity on every leaf pin as SAIF."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import LIBERTY, SRAM, SRAM_MODEL, Failure, cell_model, liberty_cells, read_netlist  # noqa: E402

PROJECT = Path(__file__).resolve().parent.parent
BENCH_MODELS = sorted((PROJECT / "tb/models").glob("*.v"))
CELL_NAME = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", re.M)
WORKLOAD = "+test=workload"


# ======================================================================
# Sources
# ======================================================================

def design():
    return json.loads((PROJECT / "designs/dtu_top.json").read_text())


def write_models(netlists, work):
    kinds = set()
    for netlist in netlists:
        kinds |= set(CELL_NAME.findall(netlist.read_text()))

    # The bench's own models stand for the cells the RTL instantiates
    kinds -= {model.stem for model in BENCH_MODELS}
    library = liberty_cells(LIBERTY, sorted(kinds))
    missing = sorted(kinds - set(library))
    if missing:
        raise Failure(f"cells not in the Liberty: {', '.join(missing)}")

    # Flops update without the 0.1 ns step of the scan models. Verilator
    # orders derived clocks ahead of every nonblocking update, and a
    # delayed update costs a timed event for each flop and edge.
    texts = [cell_model(kind, library[kind])[0].replace("<= #0.1 ", "<= ") for kind in sorted(kinds)]
    models = work / "cells.v"
    models.write_text("`timescale 1ns/1ps\n\n" + "\n".join(texts))
    return models, sorted(kinds)


def write_wrapper(work, saif, scope):
    # Recording starts at the first release of rst_dsp_n, so the power
    # covers the workload and leaves out the first reset.
    text = f"""`timescale 1ns/1ps
module power_tb;
  dtu_tb bench ();

  initial begin
    #1;
    wait (bench.rst_dsp_n === 1'b0);
    wait (bench.rst_dsp_n === 1'b1);
    $display("POWER SIM recording from %0d ps", $realtime * 1000);
    $dumpfile("{saif}");
    $dumpvars(0, {scope});
  end

endmodule
"""
    wrapper = work / "power_tb.sv"
    wrapper.write_text(text)
    return wrapper


def write_config(work, level, untraced):
    # Only the recorded level's nets are traced, so the levels above keep
    # just their own scope and the other slices are left out.
    lines = ["`verilator_config"] + [f'tracing_off -file "{path}"' for path in untraced]
    lines += [f'tracing_off -scope "power_tb{scope}" -levels 1' for scope in ("", ".bench")]
    if level == "dtu_slice":
        lines.append('tracing_off -scope "power_tb.bench.dut" -levels 1')
        lines += [f'tracing_off -scope "power_tb.bench.dut.u_slice{number}"' for number in (1, 2, 3)]
    config = work / "trace.vlt"
    config.write_text("\n".join(lines) + "\n")
    return config


# ======================================================================
# Build and run
# ======================================================================

def build(level, slice_netlist, top_netlist, work, threads):
    files = design()["files"]
    rtl = [PROJECT / path for path in files]
    netlists = []
    if slice_netlist:
        rtl = [path for path in rtl if path.parent.name != "slice"]
        netlists.append(slice_netlist)
    if top_netlist:
        rtl = [path for path in rtl if path.parent.name != "top"]
        netlists.append(top_netlist)
    models, kinds = write_models(netlists, work)

    scope = "bench.dut.u_slice0" if level == "dtu_slice" else "bench.dut"
    saif = work / "activity.saif"
    wrapper = write_wrapper(work, saif, scope)
    sram = [SRAM_MODEL / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", SRAM_MODEL / f"{SRAM}.v"]
    if level == "dtu_slice":
        untraced = [path for path in rtl if path.name != "dtu_top.sv"]
    else:
        untraced = rtl + ([slice_netlist] if slice_netlist else [])
    config = write_config(work, level, sram + BENCH_MODELS + [models] + untraced)

    # An unoptimized C++ build takes about half the time of the default
    # one, and the slower run is still about a minute.
    binary = work / "Vpower_tb"
    command = [
        "verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(threads),
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
    ]

    # Verilator 5.046 stops with an internal error in V3Localize on the
    # bench's forked reset_read task when gate optimization runs over the
    # top netlist, so it is turned off at the top level.
    if top_netlist:
        command.append("-fno-gate")
    command += [
        "--Mdir", str(work / "obj"), "--top-module", "power_tb", "-o", str(binary),
        str(config), *[str(path) for path in sram + BENCH_MODELS], str(models),
        *[str(path) for path in rtl], *[str(path) for path in netlists],
        *[str(PROJECT / path) for path in design()["bench"]["files"]], str(wrapper),
    ]
    (work / "build.cmd").write_text(shlex.join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        raise Failure(f"build failed, see {work / 'build.log'}:\n{(result.stdout + result.stderr)[-3000:]}")
    print(f"power_sim: {len(kinds)} cell types from {LIBERTY.name}, netlists {' '.join(map(str, netlists))}")
    return binary, saif


def run(binary, saif, work):
    period = design()["clocks"][0]["period_ns"]
    saif.unlink(missing_ok=True)
    command = [str(binary), WORKLOAD, f"+period_ns={period}"]
    (work / "run.cmd").write_text(shlex.join(command) + "\n")
    result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True, timeout=1800)
    (work / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("POWER SIM", "BENCH FAIL", "FIGURE")):
            print(f"  {line}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if result.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in result.stdout:
        raise Failure(f"workload run failed (exit {result.returncode}), see {work / 'run.log'}")
    if not saif.exists() or saif.stat().st_size == 0:
        raise Failure(f"no activity written to {saif}")
    start = [line for line in lines if line.startswith("POWER SIM recording from")]
    if not start:
        raise Failure("the run never released rst_dsp_n, so nothing was recorded")
    start_ps = int(start[0].split()[4])
    window = trim_window(saif, start_ps)
    print(f"power_sim: recorded {window / 1000:.1f} ns from {start_ps / 1000:.1f} ns")


# ======================================================================
# Recording window
# ======================================================================

def trim_window(saif, start_ps):
    """Takes the time before recording out of the SAIF file."""
    # Verilator's SAIF writer counts toggles from $dumpvars but states the
    # whole run as DURATION and adds the time before it to T0, so both are
    # cut back here. A net that is high at the start also gains one toggle.
    text = saif.read_text()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration:
        raise Failure(f"{saif} has no DURATION")
    short = []

    def shift(match):
        value = int(match.group(1)) - start_ps
        if value < 0:
            short.append(match.group(0))
        return f"(T0 {value})"

    text = re.sub(r"\(T0 (\d+)\)", shift, text)
    if short:
        raise Failure(f"{len(short)} nets spend less than the time before recording at 0, e.g. {short[0]}")
    window = int(duration.group(1)) - start_ps
    saif.write_text(text.replace(duration.group(0), f"(DURATION {window})", 1))
    return window


# ======================================================================
# Pin activity
# ======================================================================
# Verilator writes the nets of each traced module, and read_saif looks
# activity up by the pin of a leaf instance. Every connected pin of the
# netlist gets the entry of its net here.

SAIF_NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def scope_nets(saif, scope):
    """Net entries of one instance path of a Verilator SAIF file."""
    stack = []
    nets = {}
    for number, line in enumerate(saif.read_text().splitlines(), 1):
        words = line.split()
        match = SAIF_NET.match(line)
        if match:
            if [name for kind, name in stack if kind == "INSTANCE"] == scope:
                name = plain(match.group(1))
                if name in nets:
                    raise Failure(f"net {name} appears twice in {saif}")
                nets[name] = tuple(int(value) for value in match.group(2, 3, 4))
        elif words and words[0] == "(INSTANCE":
            stack.append(("INSTANCE", words[1]))
        elif words and words[0] in ("(NET", "(SAIFILE"):
            stack.append((words[0][1:], None))
        elif words == [")"]:
            if not stack:
                raise Failure(f"{saif} line {number}: unbalanced parenthesis")
            stack.pop()
        elif words and not words[0].startswith(("(", "//")):
            raise Failure(f"{saif} line {number} cannot be read: {line[:80]}")
    return nets


def write_pin_saif(saif, netlist, module_name, scope, output):
    duration = re.search(r"\(DURATION (\d+)\)", saif.read_text()[:2000])
    nets = scope_nets(saif, scope)
    if not duration or not nets:
        raise Failure(f"{saif} holds no nets under {'/'.join(scope)}")
    module = read_netlist(netlist)[module_name]

    def entry(name, values):
        return f"({name} (T0 {values[0]}) (T1 {values[1]}) (TC {values[2]}))"

    # read_saif unescapes net and pin names but looks instances up by
    # their names as written, so only pins and ports are escaped.
    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", plain(name))

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_sim.py")',
             "(DIVIDER / )", "(TIMESCALE 1ps)", f"(DURATION {duration.group(1)})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    ports = [bit for port in module.ports for bit in
             ([port] if module.ports[port][1] is None else
              [f"{port}[{b}]" for b in range(module.ports[port][1][0], module.ports[port][1][1] - 1, -1)])]
    lines.append("(NET")
    lines += [entry(escaped(bit), nets[plain(bit)]) for bit in ports if plain(bit) in nets]
    lines.append(")")
    pins = 0
    missing = []
    for instance, (kind, connections) in module.instances.items():
        found = []
        for pin, bits in connections.items():
            for position, bit in enumerate(bits):
                if bit.startswith(("1'b", "1'B")):
                    continue
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                pins += 1
                net = plain(module.assigns.get(bit, bit))
                if net in nets:
                    found.append(entry(escaped(name), nets[net]))
                elif plain(bit) in nets:
                    found.append(entry(escaped(name), nets[plain(bit)]))
                else:
                    missing.append(f"{plain(instance)}/{name} {plain(bit)}")
        if found:
            lines += [f"(INSTANCE {plain(instance)}", "(NET"] + found + [")", ")"]
    lines += [")"] * len(scope) + [")"]
    output.write_text("\n".join(lines) + "\n")
    return pins, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("dtu_slice", "dtu_top"), required=True)
    parser.add_argument("--slice", type=Path, help="slice netlist, RTL slices without it")
    parser.add_argument("--top", type=Path, help="top netlist, RTL top without it")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.level == "dtu_slice" and not args.slice:
        parser.error("the slice level needs --slice")
    if args.level == "dtu_top" and not args.top:
        parser.error("the top level needs --top")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        netlists = [path.resolve() for path in (args.slice, args.top) if path]
        for path in netlists:
            if not path.exists():
                raise Failure(f"missing netlist {path}")
        binary, saif = build(args.level, args.slice and args.slice.resolve(), args.top and args.top.resolve(),
                             work, args.threads)
        built = time.time()
        run(binary, saif, work)

        if args.level == "dtu_slice":
            netlist, module, scope = args.slice, "dtu_slice", ["power_tb", "bench", "dut", "u_slice0"]
        else:
            netlist, module, scope = args.top, "dtu_top", ["power_tb", "bench", "dut"]
        pins, missing = write_pin_saif(saif, netlist, module, scope, work / "pins.saif")
        (work / "pins_without_net.txt").write_text("".join(f"{line}\n" for line in missing))
        print(f"power_sim: {pins - len(missing)} of {pins} pins of {module} found in the activity")
    except (Failure, subprocess.TimeoutExpired) as error:
        print(f"POWER SIM FAIL {error}")
        return 1
    print(f"power_sim: build {built - started:.0f} s, run {time.time() - built:.0f} s, activity {saif}")
    print("POWER SIM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
