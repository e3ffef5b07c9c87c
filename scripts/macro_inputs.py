#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_inputs.py
# Reset check of the delay-model table macro inputs
# ----------------------------------------------------------------------
"""Fails when a register feeding a delay-model table macro of dtu_top has
an asynchronous set, reset or load."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# ======================================================================
# Design
# ======================================================================
TOP         = "dtu_top"
MACRO       = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TABLE_BANKS = r"u_model_table\.g_bank\[\d+\]\.u_sram\.u_macro"
BANK_COUNT  = 2
PINS        = ("A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN")

# The slices are hardened on their own, so the top sees them as black
# boxes. Their frame-buffer banks are left out because a frame written
# before a reset is never read as valid.
BLACK_BOXES = ("dtu_slice",)

CELL_MODELS = PROJECT / "tb" / "models"
FIXTURE     = PROJECT / "tests" / "cases" / "macro_inputs"


def macro_liberty(macro):
    root = os.environ.get("PDK_ROOT")
    if not root:
        return None
    return Path(root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib" / f"{macro}_slow_1p08V_125C.lib"


# ======================================================================
# Cell kinds
# ======================================================================
SYNCHRONOUS  = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNCHRONOUS = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
LATCHES      = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
COMBINATIONAL = {
    "$buf", "$pos", "$neg", "$not", "$and", "$or", "$xor", "$xnor",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$lut", "$sop",
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}


class Failure(Exception):
    pass


def bit_ranges(indices):
    """Indices as a Verilog-style range list, highest first."""
    ordered = sorted(set(indices), reverse=True)
    parts = []
    start = previous = ordered[0]
    for index in ordered[1:] + [None]:
        if index is not None and index == previous - 1:
            previous = index
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if index is not None:
            start = previous = index
    return "[" + ",".join(parts) + "]"


# ======================================================================
# Elaboration
# ======================================================================
def elaborate(files, top, macro, liberty, black_boxes, work):
    """The flattened top module of the design, as written by write_json."""
    missing = [str(path) for path in files if not Path(path).is_file()]
    if liberty is not None and not Path(liberty).is_file():
        missing.append(str(liberty))
    if missing:
        raise Failure("missing input " + ", ".join(missing))

    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{top}.json"
    log = work / "yosys.log"
    netlist.unlink(missing_ok=True)

    boxes = " ".join(f"--blackboxed-module {name}" for name in (macro, *black_boxes))
    commands = [f"read_liberty -lib {liberty}"] if liberty else []
    commands += [
        f"read_slang --threads 4 --no-implicit-memories --top {top} {boxes} "
        + " ".join(str(path) for path in files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_clean",
        f"write_json {netlist}",
    ]
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"yosys did not run ({error})")
    if result.returncode != 0 or not netlist.is_file():
        lines = (result.stderr or result.stdout).strip().splitlines()[-8:]
        raise Failure(f"yosys failed (exit {result.returncode}), log {log}\n  " + "\n  ".join(lines))

    modules = json.loads(netlist.read_text()).get("modules", {})
    if top not in modules:
        raise Failure(f"no module {top} in {netlist}")
    return modules[top]


# ======================================================================
# Netlist walk
# ======================================================================
class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.drivers = {}
        self.names = {}

        for name, port in module["ports"].items():
            if port["direction"] != "output":
                for bit in port["bits"]:
                    self.drivers.setdefault(bit, []).append((None, name, 0))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        self.drivers.setdefault(bit, []).append((name, pin, index))

        # Public names first
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, (name, index if len(net["bits"]) > 1 else None))

    def net_text(self, bit):
        name, index = self.names.get(bit, (str(bit), None))
        return name if index is None else f"{name}[{index}]"

    def register_bit(self, name, index):
        """Register name and bit of one Q bit of a flop or latch cell."""
        cell = self.cells[name]
        # read_slang names a register cell after the variable it drives,
        # which keeps the index of an unpacked array
        if name.startswith("$driver$"):
            width = int(cell["parameters"].get("WIDTH", "1"), 2)
            return name[len("$driver$"):], index if width > 1 else None
        return self.names.get(cell["connections"]["Q"][index], (name, index))

    def sources(self, bit):
        """Flop and latch bits (cell, Q index) and problems behind one bit."""
        registers, problems = set(), set()
        pending, seen = [bit], set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ("0", "1"):
                continue
            if not isinstance(bit, int):
                problems.add(f"constant {bit}")
                continue
            if bit not in self.drivers:
                problems.add(f"no driver on {self.net_text(bit)}")
                continue

            for name, pin, index in self.drivers[bit]:
                if name is None:
                    problems.add(f"input port {pin}")
                    continue
                kind = self.cells[name]["type"]
                if kind in SYNCHRONOUS or kind in ASYNCHRONOUS or kind in LATCHES:
                    registers.add((name, index))
                elif kind in COMBINATIONAL:
                    cell = self.cells[name]
                    for input_pin, bits in cell["connections"].items():
                        if cell["port_directions"].get(input_pin) == "input":
                            pending.extend(bits)
                elif not kind.startswith("$"):
                    problems.add(f"black box {name} ({kind}) pin {pin}")
                else:
                    problems.add(f"cell {name} of unknown kind {kind}")
        return registers, problems


# ======================================================================
# Check
# ======================================================================
def check(files, work, top=TOP, macro=MACRO, pattern=TABLE_BANKS, count=BANK_COUNT,
          liberty=None, black_boxes=BLACK_BOXES):
    """Report lines, failures as (text, register or None, pin), and the verdict."""
    lines, failures = [], []
    try:
        module = elaborate(files, top, macro, liberty, black_boxes, work)
    except Failure as error:
        return [f"macro_inputs: {error}", "MACRO INPUTS FAIL"], [(str(error), None, None)], False

    netlist = Netlist(module)
    banks = sorted(name for name, cell in netlist.cells.items()
                   if cell["type"] == macro and re.fullmatch(pattern, name))
    lines.append(f"macro_inputs: {top}, {macro} instances matching {pattern}")
    if len(banks) != count:
        text = f"{len(banks)} instances found, {count} expected"
        lines.append(f"macro_inputs: {text}")
        failures.append((text, None, None))

    # Register bits behind every pin bit
    groups = {}
    checked = {}
    for bank in banks:
        connections = netlist.cells[bank]["connections"]
        for pin in PINS:
            if pin not in connections:
                groups[("not connected", None, bank, pin)] = (set(), set())
                continue
            for pin_index, bit in enumerate(connections[pin]):
                registers, problems = netlist.sources(bit)
                for name, index in registers:
                    kind = netlist.cells[name]["type"]
                    register, register_bit = netlist.register_bit(name, index)
                    checked.setdefault((register, kind), set()).add(register_bit)
                    if kind in ASYNCHRONOUS or kind in LATCHES:
                        group = groups.setdefault((register, kind, bank, pin), (set(), set()))
                        group[0].add(register_bit)
                        group[1].add(pin_index)
                for problem in problems:
                    groups.setdefault((problem, None, bank, pin), (set(), set()))[1].add(pin_index)

    # Failing groups
    for (source, kind, bank, pin), (register_bits, pin_bits) in sorted(groups.items()):
        width = len(netlist.cells[bank]["connections"].get(pin, []))
        pin_text = pin + (bit_ranges(pin_bits) if width > 1 else "")
        if kind is None:
            lines.append(f"FAIL  {source:49} {bank} {pin_text}")
            failures.append((source, None, pin))
            continue
        indices = [index for index in register_bits if index is not None]
        label = source + (bit_ranges(indices) if indices else "")
        lines.append(f"FAIL  {label:40} {kind:8} {bank} {pin_text}")
        failures.append((label, source, pin))

    # Summary
    kinds = {}
    for (register, kind), indices in checked.items():
        registers, bits = kinds.get(kind, (0, 0))
        kinds[kind] = (registers + 1, bits + len(indices))
    lines.append(f"macro_inputs: {len(banks)} instances covered, pins {', '.join(PINS)}")
    for bank in banks:
        lines.append(f"  {bank}")
    lines.append(f"macro_inputs: {len(checked)} registers checked "
                 f"({sum(len(indices) for indices in checked.values())} bits)")
    for kind, (registers, bits) in sorted(kinds.items()):
        verdict = "synchronous" if kind in SYNCHRONOUS else "asynchronous" if kind in ASYNCHRONOUS else "latch"
        lines.append(f"  {kind:8} {registers:4} registers {bits:6} bits  {verdict}")

    passed = not failures and bool(banks)
    lines.append("MACRO INPUTS PASS" if passed else "MACRO INPUTS FAIL")
    return lines, failures, passed


def design_files(overrides):
    try:
        listing = subprocess.run([sys.executable, str(PROJECT / "scripts/design_files.py"), "rtl"],
                                 capture_output=True, text=True, check=True, cwd=PROJECT).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"no RTL file list ({error})")
    files = [PROJECT / name for name in listing]
    if not files:
        raise Failure("the RTL file list is empty")

    for override in overrides:
        matches = [index for index, path in enumerate(files) if path.name == override.name]
        if len(matches) != 1:
            raise Failure(f"{override.name} names {len(matches)} files of the RTL list, not one")
        files[matches[0]] = override.resolve()

    models = sorted(CELL_MODELS.glob("*.v"))
    if not models:
        raise Failure(f"no cell models in {CELL_MODELS}")
    return models + files


# ======================================================================
# Self-test
# ======================================================================
def self_test(work):
    shell = FIXTURE / "table_macro.sv"
    cases = [
        ("bad", "bad_table", "u_macro", False, {("bank_address", "A_ADDR")}),
        ("good", "good_table", "u_macro", True, set()),
        ("no macro", "good_table", "u_table", False, None),
        ("no source", "other_table", "u_macro", False, None),
    ]

    wrong = 0
    for name, top, pattern, clean, flagged in cases:
        lines, failures, passed = check([shell, FIXTURE / f"{top}.sv"], work / name.replace(" ", "_"),
                                        top=top, pattern=pattern, count=1, black_boxes=())
        registers = {(register, pin) for _, register, pin in failures if register}
        ok = passed == clean and (flagged is None or registers == flagged)
        wrong += not ok
        print(f"{'ok' if ok else 'WRONG':5} {name:9} {top:11} {lines[-1]}")
        for text, _, pin in failures:
            print(f"      {text}" + (f" {pin}" if pin else ""))
    print(f"macro_inputs self-test: {len(cases) - wrong} of {len(cases)} as expected")
    return 1 if wrong else 0


# ======================================================================
# Main
# ======================================================================
def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="By default the two delay-model table banks of dtu_top "
               "(u_model_table.g_bank[0] and [1]) are covered, and the slices' "
               "frame-buffer banks are not.")
    parser.add_argument("--instances", default=TABLE_BANKS,
                        help="regular expression for the flattened macro instance names")
    parser.add_argument("--count", type=int, default=BANK_COUNT, help="number of instances that must match")
    parser.add_argument("--rtl-override", type=Path, action="append", default=[],
                        help="file that replaces the RTL file of the same name")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/macro_inputs",
                        help="folder for the netlist and the Yosys log")
    parser.add_argument("--self-test", action="store_true", help="check the fixture's bad and good banks")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.work / "self_test")

    try:
        files = design_files(args.rtl_override)
    except Failure as error:
        print(f"macro_inputs: {error}")
        print("MACRO INPUTS FAIL")
        return 1
    liberty = macro_liberty(MACRO)
    if liberty is None:
        print("macro_inputs: PDK_ROOT is not set")
        print("MACRO INPUTS FAIL")
        return 1

    for override in args.rtl_override:
        print(f"macro_inputs: {override.name} taken from {override}")
    lines, _, passed = check(files, args.work, pattern=args.instances, count=args.count, liberty=liberty)
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
