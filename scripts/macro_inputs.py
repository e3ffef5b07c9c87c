#!/usr/bin/env python3
# ----------------------------------------------------------------------
# macro_inputs.py
# Reset check of the delay-model table macro inputs
# ----------------------------------------------------------------------
"""Fails when a register feeding a delay-model table macro of dtu_top has
an asynchronous set, reset or load, or when a register one level further
back has an asynchronous reset that flops without one do not drive. The
registers in front of the clock gates on that second level's clocks are
held to the same rule where a gate clocks a register that keeps its value
through a DSP reset. A gate whose registers the DSP reset tree clears is
listed as not judged, and finding no register to judge is a failure."""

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
CLOCK       = "clk_dsp"
TEST_PORTS  = ("scan_mode", "scan_en")

# The kit's clock gate cell is read as a box. Its enable counts as an
# input of every flop that it clocks.
CLOCK_GATE = "sg13g2_slgcp_1"

# The slices are hardened on their own, so the top sees them as black
# boxes. Their frame-buffer banks are left out because a frame written
# before a reset is never read as valid.
BLACK_BOXES = ("dtu_slice",)

# Registers these clear are cleared within three edges of a DSP reset (design review, row V7)
DSP_RESETS = r"u_reset_distribution\.((table|top|slice)_stages(\[\d+\])?|u_reset_sync\..+)"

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
def elaborate(files, top, macro, liberty, black_boxes, test_ports, work):
    """The flattened top module as written by write_json, and its copy in
    functional mode with the test ports tied to 0."""
    missing = [str(path) for path in files if not Path(path).is_file()]
    if liberty is not None and not Path(liberty).is_file():
        missing.append(str(liberty))
    if missing:
        raise Failure("missing input " + ", ".join(missing))

    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{top}.json"
    functional = work / f"{top}_functional.json"
    log = work / "yosys.log"
    netlist.unlink(missing_ok=True)
    functional.unlink(missing_ok=True)

    boxes = " ".join(f"--blackboxed-module {name}" for name in (macro, CLOCK_GATE, *black_boxes))
    commands = [f"read_liberty -lib {liberty}"] if liberty else []
    commands += [
        f"read_slang --threads 2 --no-implicit-memories --top {top} {boxes} "
        + " ".join(str(path) for path in files),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory_collect",
        "memory_map",
        "opt_clean",
        f"write_json {netlist}",
    ]

    # Functional mode
    # A port keeps its outside driver, so each test port is made an
    # internal wire first and then tied. opt_expr folds the scan muxes,
    # and -mux_undef drops the x inputs that proc leaves in mux chains.
    for port in test_ports:
        commands += [
            f"select -assert-count 1 {top}/i:{port}",
            f"delete -port {top}/{port}",
            f"cd {top}",
            f"connect -set {port} 1'b0",
            "cd ..",
        ]
    commands += [
        "opt_expr -mux_undef",
        "opt_clean",
        f"write_json {functional}",
    ]

    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"yosys did not run ({error})")
    if result.returncode != 0 or not functional.is_file():
        lines = (result.stderr or result.stdout).strip().splitlines()[-8:]
        raise Failure(f"yosys failed (exit {result.returncode}), log {log}\n  " + "\n  ".join(lines))

    modules = []
    for path in (netlist, functional):
        module = json.loads(path.read_text()).get("modules", {}).get(top)
        if module is None:
            raise Failure(f"no module {top} in {path}")
        modules.append(module)
    return modules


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

    def clock_tree(self, bit):
        """Ports, clock gates and problems behind one clock pin."""
        ports, gates, problems = set(), set(), set()
        pending, seen = [bit], set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ("0", "1"):
                continue
            if not isinstance(bit, int):
                problems.add(f"constant {bit} on a clock")
                continue
            if bit not in self.drivers:
                problems.add(f"no driver on clock {self.net_text(bit)}")
                continue

            for name, pin, index in self.drivers[bit]:
                if name is None:
                    ports.add(pin)
                    continue
                cell = self.cells[name]
                kind = cell["type"]
                if kind == CLOCK_GATE and pin == "GCLK":
                    gates.add(name)
                    pending += cell["connections"]["CLK"]
                elif kind in COMBINATIONAL:
                    for input_pin, bits in cell["connections"].items():
                        if cell["port_directions"].get(input_pin) == "input":
                            pending.extend(bits)
                else:
                    problems.add(f"{kind} {name} on a clock")
        return ports, gates, problems

    def asynchronous_controls(self, name, index):
        """Asynchronous control and load data bits of one flop bit that are
        not tied to a constant."""
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in ("$adff", "$adffe"):
            controls = [connections["ARST"][0]]
        elif kind in ("$aldff", "$aldffe"):
            controls = [connections["ALOAD"][0]]
        elif kind in ("$dffsr", "$dffsre"):
            controls = [connections["SET"][index], connections["CLR"][index]]
        else:
            return []
        live = [bit for bit in controls if bit not in ("0", "1")]

        # The load value passes to Q for as long as the load is asserted
        if live and kind in ("$aldff", "$aldffe") and connections["AD"][index] not in ("0", "1"):
            live.append(connections["AD"][index])
        return live

    def register_text(self, name, index):
        register, bit = self.register_bit(name, index)
        return register if bit is None else f"{register}[{bit}]"


# ======================================================================
# Reset groups
# ======================================================================
def reset_groups(netlist, behind, sources):
    """Register bits of one level by reset source and verdict, each register
    with its kind, bits and the registers or gates that it feeds."""
    groups = {}
    for (name, index), targets in behind.items():
        kind = netlist.cells[name]["type"]
        register, bit = netlist.register_bit(name, index)
        if kind in LATCHES:
            source, good = "latch", False
        else:
            labels, good = set(), True
            for control in netlist.asynchronous_controls(name, index):
                registers, problems = sources(control)
                for reset_name, reset_index in registers:
                    reset_kind = netlist.cells[reset_name]["type"]
                    text = netlist.register_text(reset_name, reset_index)
                    if reset_kind in LATCHES or netlist.asynchronous_controls(reset_name, reset_index):
                        text += f" ({reset_kind}, asynchronous)"
                        good = False
                    labels.add(text)
                for problem in problems:
                    labels.add(problem)
                    good = False
            source = ", ".join(sorted(labels)) or "none"
        entry = groups.setdefault((source, good), {}).setdefault(register, [kind, set(), set()])
        entry[1].add(bit)
        entry[2].update(targets)
    return groups


def group_lines(groups):
    lines = []
    for (source, good), entries in sorted(groups.items(), key=lambda item: (item[0][0] != "none", item[0])):
        bits = sum(len(entry[1]) for entry in entries.values())
        lines.append("  no asynchronous reset" if source == "none" else f"  reset from {source}")
        lines.append(f"    {len(entries)} registers, {bits} bits, {'pass' if good else 'fail'}")
        for register, (kind, register_bits, _) in sorted(entries.items()):
            indices = [bit for bit in register_bits if bit is not None]
            lines.append(f"      {register + (bit_ranges(indices) if indices else ''):44} {kind}")
    return lines


def clock_faults(netlist, names, clock, clock_tree):
    """Clock faults by register name of the given flop cells."""
    wrong_clocks = {}
    for name in names:
        tree = clock_tree(name)
        if tree is None:
            continue
        roots, _, problems = tree
        found = sorted(f"input port {port}" for port in roots if port != clock) + sorted(problems)
        if clock not in roots:
            found.append(f"no path to {clock}")
        if found:
            wrong_clocks[netlist.register_bit(name, 0)[0]] = found
    return wrong_clocks


# ======================================================================
# Second level
# ======================================================================
def second_level(netlist, pattern, macro, clock, test_ports):
    """Failing lines, failures, summary lines and flop bits of the
    registers whose outputs reach the inputs of the first-level registers."""
    lines, failures, summary = [], [], []
    cones = {}
    clocks = {}

    def sources(bit):
        if bit not in cones:
            cones[bit] = netlist.sources(bit)
        return cones[bit]

    def clock_tree(name):
        if name not in clocks:
            connections = netlist.cells[name]["connections"]
            clocks[name] = netlist.clock_tree(connections["CLK"][0]) if "CLK" in connections else None
        return clocks[name]

    # First-level flop bits in functional mode
    banks = [name for name, cell in netlist.cells.items()
             if cell["type"] == macro and re.fullmatch(pattern, name)]
    first = {}
    for bank in banks:
        connections = netlist.cells[bank]["connections"]
        for pin in PINS:
            for bit in connections.get(pin, []):
                for name, index in sources(bit)[0]:
                    first.setdefault(name, set()).add(index)

    # Their D, enable, synchronous reset and clock gate enable cones
    behind = {}
    ports = set()
    unknown = {}
    gates = set()
    for name, indices in first.items():
        connections = netlist.cells[name]["connections"]
        target = netlist.register_bit(name, min(indices))[0]
        inputs = connections.get("EN", []) + connections.get("SRST", [])
        inputs += [connections["D"][index] for index in indices if "D" in connections]
        tree = clock_tree(name)
        if tree:
            for gate in tree[1]:
                gates.add(gate)
                inputs += netlist.cells[gate]["connections"]["GATE"] + netlist.cells[gate]["connections"]["SCE"]

        for bit in inputs:
            registers, problems = sources(bit)
            for register in registers:
                behind.setdefault(register, set()).add(target)
            for problem in problems:
                if problem.startswith("input port "):
                    ports.add(problem[len("input port "):])
                else:
                    unknown.setdefault(problem, set()).add(target)

    groups = reset_groups(netlist, behind, sources)
    wrong_clocks = clock_faults(netlist, {name for name in first} | {name for name, _ in behind},
                                clock, clock_tree)

    # Failing lines
    for (source, good), registers in sorted(groups.items()):
        if good:
            continue
        for register, (kind, bits, targets) in sorted(registers.items()):
            indices = [bit for bit in bits if bit is not None]
            label = register + (bit_ranges(indices) if indices else "")
            lines.append(f"FAIL  {label:40} {kind:8} reset from {source}")
            lines.append(f"      in front of {', '.join(sorted(targets))}")
            failures += [(label, register, target) for target in sorted(targets)]
    for problem, targets in sorted(unknown.items()):
        lines.append(f"FAIL  {problem}")
        lines.append(f"      in front of {', '.join(sorted(targets))}")
        failures.append((problem, None, None))
    for register, found in sorted(wrong_clocks.items()):
        lines.append(f"FAIL  clock of {register} from {', '.join(found)}")
        failures.append((f"clock of {register}", None, None))

    # Summary by reset source
    registers = sum(len(entries) for entries in groups.values())
    bit_count = sum(len(entry[1]) for entries in groups.values() for entry in entries.values())
    first_count = len({netlist.register_bit(name, 0)[0] for name in first})
    tied = " and ".join(test_ports) + " tied to 0" if test_ports else "no test port tied"
    summary.append(f"macro_inputs: second level, {tied}")
    summary.append(f"macro_inputs: {registers} registers ({bit_count} bits) in front of "
                   f"{first_count} first-level registers and {len(gates)} clock gates")
    summary += group_lines(groups)
    if ports:
        summary.append(f"macro_inputs: input ports in front of first-level registers, not judged: "
                       f"{', '.join(sorted(ports))}")
    return lines, failures, summary, set(behind)


# ======================================================================
# Third level
# ======================================================================
def third_level(netlist, second, clock, test_ports, needed, resets):
    """Failing lines, failures, summary lines and the clock gates not judged,
    for the registers whose outputs reach the enables of the clock gates on
    second-level clocks. A gate is judged for the second-level registers
    that it clocks and that no register of the DSP reset tree clears."""
    lines, failures, summary = [], [], []
    cones = {}
    clocks = {}

    def sources(bit):
        if bit not in cones:
            cones[bit] = netlist.sources(bit)
        return cones[bit]

    def clock_tree(name):
        if name not in clocks:
            connections = netlist.cells[name]["connections"]
            clocks[name] = netlist.clock_tree(connections["CLK"][0]) if "CLK" in connections else None
        return clocks[name]

    # DSP reset tree
    resetting = {}
    if resets is not None:
        for name, cell in netlist.cells.items():
            if cell["type"] in SYNCHRONOUS | ASYNCHRONOUS | LATCHES:
                register = netlist.register_bit(name, 0)[0]
                if re.fullmatch(resets, register):
                    resetting[name] = (register, cell["type"])
        if not resetting:
            text = f"no register matches the DSP reset tree {resets}"
            lines.append(f"FAIL  {text}")
            failures.append((text, None, None))

    # Second-level registers that the DSP reset clears
    # A register that keeps even one bit through the DSP reset is judged.
    kept, cleared = set(), {}
    for name, index in second:
        register = netlist.register_bit(name, 0)[0]
        found = set()
        for control in netlist.asynchronous_controls(name, index):
            found.update(netlist.register_text(*bit) for bit in sources(control)[0] if bit[0] in resetting)
        if found:
            cleared.setdefault(register, set()).update(found)
        else:
            kept.add(register)

    # Clock gates of second-level registers
    clocked = {}
    for name in {name for name, _ in second}:
        tree = clock_tree(name)
        if tree:
            for gate in tree[1]:
                clocked.setdefault(gate, set()).add(netlist.register_bit(name, 0)[0])
    judged = {gate: registers & kept for gate, registers in clocked.items() if registers & kept}

    # Their GATE and SCE cones
    behind, skipped = {}, {}
    ports = set()
    unknown = {}
    outside = {}
    for gate in clocked:
        connections = netlist.cells[gate]["connections"]
        for pin in ("GATE", "SCE"):
            if pin not in connections:
                unknown.setdefault(f"clock gate {gate} without pin {pin}", set()).add(gate)
                continue
            for bit in connections[pin]:
                registers, problems = sources(bit)
                for register in registers:
                    (behind if gate in judged else skipped).setdefault(register, set()).add(gate)
                for problem in problems:
                    if problem.startswith("input port "):
                        ports.add(problem[len("input port "):])
                    elif gate in judged:
                        unknown.setdefault(problem, set()).add(gate)
                    else:
                        outside.setdefault(gate, set()).add(problem)

    groups = reset_groups(netlist, behind, sources)
    wrong_clocks = clock_faults(netlist, {name for name, _ in behind} - {name for name, _ in second},
                                clock, clock_tree)

    # Failing lines
    failing = set(wrong_clocks)
    for (source, good), registers in sorted(groups.items()):
        if good:
            continue
        for register, (kind, bits, gates) in sorted(registers.items()):
            failing.add(register)
            indices = [bit for bit in bits if bit is not None]
            label = register + (bit_ranges(indices) if indices else "")
            lines.append(f"FAIL  {label:40} {kind:8} reset from {source}")
            for gate in sorted(gates):
                lines.append(f"      in front of {gate}, clock of {', '.join(sorted(judged[gate]))}")
            targets = set().union(*(judged[gate] for gate in gates))
            failures += [(label, register, target) for target in sorted(targets)]
    for problem, gates in sorted(unknown.items()):
        lines.append(f"FAIL  {problem}")
        lines.append(f"      in front of {', '.join(sorted(gates))}")
        failures.append((problem, None, None))
    for register, found in sorted(wrong_clocks.items()):
        lines.append(f"FAIL  clock of {register} from {', '.join(found)}")
        failures.append((f"clock of {register}", None, None))

    # Empty level
    if needed and not behind:
        if not clocked:
            text = "no second-level register is clocked through a clock gate"
        elif not judged:
            text = (f"no clock gate judged, the DSP reset clears every second-level register "
                    f"behind the {len(clocked)} reached")
        else:
            text = f"no register in front of the {len(judged)} clock gates judged"
        lines.append(f"FAIL  {text}")
        failures.append((text, None, None))

    # Summary by reset source
    registers = sum(len(entries) for entries in groups.values())
    bit_count = sum(len(entry[1]) for entries in groups.values() for entry in entries.values())
    gated = set().union(*clocked.values()) if clocked else set()
    tied = " and ".join(test_ports) + " tied to 0" if test_ports else "no test port tied"
    summary.append(f"macro_inputs: third level, {tied}")
    if resets is None:
        summary.append("macro_inputs: no DSP reset tree given")
    else:
        tree_registers = set(resetting.values())
        summary.append(f"macro_inputs: DSP reset tree {resets}, {len(tree_registers)} registers")
        for register, kind in sorted(tree_registers):
            summary.append(f"      {register:44} {kind}")
    summary.append(f"macro_inputs: {len(gated)} second-level registers behind {len(clocked)} clock gates, "
                   f"{len(gated & kept)} kept through a DSP reset")
    summary.append(f"macro_inputs: {registers} registers ({bit_count} bits) in front of "
                   f"{len(judged)} clock gates judged")
    summary += group_lines(groups)

    # Enable sources by gate
    enables = {}
    for (name, index), gates in list(behind.items()) + list(skipped.items()):
        register, bit = netlist.register_bit(name, index)
        for gate in gates:
            enables.setdefault(gate, {}).setdefault(register, set()).add(bit)
    for (source, good), entries in reset_groups(netlist, skipped, sources).items():
        if not good:
            for register, (_, bits, gates) in entries.items():
                indices = [bit for bit in bits if bit is not None]
                for gate in gates:
                    outside.setdefault(gate, set()).add(register + (bit_ranges(indices) if indices else ""))
    failed = {gate for problem_gates in unknown.values() for gate in problem_gates}
    failed |= {gate for gate, found in enables.items() if gate in judged and failing & set(found)}

    # Verdict by gate
    if clocked:
        summary.append("macro_inputs: clock gates of second-level registers")
    for gate in sorted(clocked):
        found = []
        for register, bits in sorted(enables.get(gate, {}).items()):
            indices = [bit for bit in bits if bit is not None]
            found.append(register + (bit_ranges(indices) if indices else ""))
        left = sorted(clocked[gate] - kept)
        reason = ", ".join(sorted(set().union(*(cleared[register] for register in left)))) if left else ""
        summary.append(f"  {gate}")
        summary.append(f"    clock of    {', '.join(sorted(clocked[gate]))}")
        summary.append(f"    enable from {', '.join(found) or 'no register'}")
        if gate in judged:
            if left:
                summary.append(f"    not judged for {', '.join(left)}, cleared by the DSP reset ({reason})")
            summary.append(f"    judged, {'fail' if gate in failed else 'pass'}")
        else:
            summary.append(f"    not judged: the registers it clocks ({', '.join(left)}) "
                           f"are cleared by the DSP reset ({reason})")
            if gate in outside:
                summary.append(f"    flagged if judged: {', '.join(sorted(outside[gate]))}")
    if ports:
        summary.append(f"macro_inputs: input ports in front of clock gates of second-level registers, "
                       f"not judged: {', '.join(sorted(ports))}")
    return lines, failures, summary, set(clocked) - set(judged)


# ======================================================================
# Check
# ======================================================================
def check(files, work, top=TOP, macro=MACRO, pattern=TABLE_BANKS, count=BANK_COUNT,
          liberty=None, black_boxes=BLACK_BOXES, clock=CLOCK, test_ports=TEST_PORTS,
          third_needed=True, dsp_resets=DSP_RESETS):
    """Report lines, failures as (text, register or None, pin or the register
    one level down), the verdict and the clock gates not judged."""
    lines, failures = [], []
    try:
        module, functional = elaborate(files, top, macro, liberty, black_boxes, test_ports, work)
    except Failure as error:
        return [f"macro_inputs: {error}", "MACRO INPUTS FAIL"], [(str(error), None, None)], False, set()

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
    summary_start = len(lines)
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

    # Second and third levels, with their failures ahead of the summaries
    functional_netlist = Netlist(functional)
    second_lines, second_failures, second_summary, second = second_level(
        functional_netlist, pattern, macro, clock, test_ports)
    third_lines, third_failures, third_summary, unjudged = third_level(
        functional_netlist, second, clock, test_ports, third_needed, dsp_resets)
    lines[summary_start:summary_start] = second_lines + third_lines
    lines += second_summary + third_summary
    failures += second_failures + third_failures

    passed = not failures and bool(banks)
    lines.append("MACRO INPUTS PASS" if passed else "MACRO INPUTS FAIL")
    return lines, failures, passed, unjudged


def design_files(overrides, root=PROJECT):
    try:
        listing = subprocess.run([sys.executable, str(PROJECT / "scripts/design_files.py"), "rtl"],
                                 capture_output=True, text=True, check=True, cwd=PROJECT).stdout.split()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"no RTL file list ({error})")
    files = [root / name for name in listing]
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
    gate_model = CELL_MODELS / f"{CLOCK_GATE}.v"
    scan = ("scan_mode", "scan_en")
    resets = r"(reset|port)_stages"

    # Cases
    # The first eight have no gate on a second-level clock and are run
    # with an empty third level allowed.
    plain = dict(test_ports=(), dsp_resets=None)
    staged = dict(test_ports=scan, dsp_resets=resets)
    gated = dict(staged, third_needed=True)
    cases = [
        ("bad", "bad_table", False, {("bank_address", "A_ADDR")}, set(), plain),
        ("good", "good_table", True, set(), set(), plain),
        ("no macro", "good_table", False, None, None, dict(plain, pattern="u_table")),
        ("no source", "other_table", False, None, None, plain),
        ("bad reset", "bad_reset_table", False,
         {("held_row", "bank_address"), ("address_load", "bank_address")}, set(), staged),
        ("good reset", "good_reset_table", True, set(), set(), staged),
        ("not tied", "good_reset_table", False, None, None, dict(staged, test_ports=())),
        ("clock", "good_reset_table", False, set(), set(), dict(staged, clock="clk_dsp")),
        ("bad gate", "bad_gate_table", False, {("row_load", "held_row")}, set(), gated),
        ("good gate", "good_gate_table", True, set(), set(), gated),
        ("cleared", "cleared_gate_table", True, set(), {"u_write_gate"}, gated),
        ("all cleared", "good_gate_table", False, set(), {"u_row_gate"},
         dict(gated, dsp_resets=r"(reset|port|host)_stages")),
        ("no tree", "good_gate_table", False, set(), set(), dict(gated, dsp_resets=DSP_RESETS)),
        ("no gate", "good_reset_table", False, set(), set(), gated),
    ]

    wrong = 0
    for name, top, clean, flagged, unjudged, options in cases:
        options = dict(dict(pattern="u_macro", clock="clk", third_needed=False), **options)
        lines, failures, passed, skipped = check([shell, gate_model, FIXTURE / f"{top}.sv"],
                                                 work / name.replace(" ", "_"), top=top, count=1,
                                                 black_boxes=(), **options)
        registers = {(register, pin) for _, register, pin in failures if register}
        ok = passed == clean and (flagged is None or registers == flagged)
        ok = ok and (unjudged is None or skipped == unjudged)
        wrong += not ok
        print(f"{'ok' if ok else 'WRONG':5} {name:11} {top:18} {lines[-1]}")
        for text, _, pin in failures:
            print(f"      {text}" + (f" {pin}" if pin else ""))
        for gate in sorted(skipped):
            print(f"      {gate} not judged")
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
    parser.add_argument("--rtl-root", type=Path, default=PROJECT,
                        help="tree holding the rtl/ folder to read in place of the worktree's")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/macro_inputs",
                        help="folder for the netlist and the Yosys log")
    parser.add_argument("--self-test", action="store_true", help="check the fixture's bad and good banks")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.work / "self_test")

    try:
        files = design_files(args.rtl_override, args.rtl_root.resolve())
    except Failure as error:
        print(f"macro_inputs: {error}")
        print("MACRO INPUTS FAIL")
        return 1
    liberty = macro_liberty(MACRO)
    if liberty is None:
        print("macro_inputs: PDK_ROOT is not set")
        print("MACRO INPUTS FAIL")
        return 1

    if args.rtl_root.resolve() != PROJECT:
        print(f"macro_inputs: RTL taken from {args.rtl_root}")
    for override in args.rtl_override:
        print(f"macro_inputs: {override.name} taken from {override}")
    lines, _, passed, _ = check(files, args.work, pattern=args.instances, count=args.count, liberty=liberty)
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
