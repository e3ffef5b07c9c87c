#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_split.py
# Sign-off power split by kind, unit and clock
# ----------------------------------------------------------------------
"""Splits one level's sign-off power by cell kind, unit, clock and bank."""

import argparse
import json
import math
import os
import re
import sys
import tempfile
from collections import Counter, defaultdict, deque
from pathlib import Path


class SplitError(Exception):
    pass


# ======================================================================
# Input files
# ======================================================================
def read_liberty(paths):
    """Pins of every cell: direction, clock flag, and the cell's role."""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*"?([^";]*)"?\s*;|(\})')
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = pin = None
        for match in token.finditer(text):
            group, name, attribute, value, close = match.groups()
            if group:
                name = name.split(",")[0].strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "sequential": False, "gate": False})
                elif group in ("pin", "bus") and cell is not None and len(stack) >= 2 \
                        and stack[-2][0] in ("cell", "bus"):
                    if stack[-2][0] == "cell":
                        pin = cell["pins"].setdefault(name, {"direction": None, "clock": False})
                elif group in ("ff", "latch") and cell is not None:
                    cell["sequential"] = True
            elif attribute:
                if cell is None:
                    continue
                if attribute == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif pin is not None and stack and stack[-1][0] in ("pin", "bus"):
                    if attribute == "direction" and (len(stack) < 2 or stack[-2][0] == "cell"):
                        pin["direction"] = value.strip()
                    elif attribute == "clock" and value.strip() == "true":
                        pin["clock"] = True
            elif close:
                if not stack:
                    raise SplitError(f"{path}: unbalanced braces")
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus") and (not stack or stack[-1][0] == "cell"):
                    pin = None
    if not cells:
        raise SplitError("no cell in the Liberty files")
    return cells


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports and leaf instances of a flat gate-level module."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    ports, instances, assigns = {}, {}, []
    position = 0

    def net_at(index):
        name = clean(tokens[index])
        index += 1
        if index < len(tokens) and tokens[index] == "[" and not tokens[index - 1].startswith("\\"):
            name = f"{name}[{tokens[index + 1]}]"
            index += 3
        return name, index

    def expression(index):
        if tokens[index] == "{":
            nets, index = [], index + 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                net, index = net_at(index)
                nets.append(net)
            return nets, index + 1
        if tokens[index] == ")":
            return [], index
        net, index = net_at(index)
        return [net], index

    modules = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            modules += 1
            position = tokens.index(";", position) + 1
        elif word in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            width = None
            if body and body[0] == "[":
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            if word != "wire":
                for name in (clean(item) for item in body if item != ","):
                    if width is None:
                        ports[name] = word
                    else:
                        low, high = sorted(width)
                        for bit in range(low, high + 1):
                            ports[f"{name}[{bit}]"] = word
            position = end + 1
        elif word == "assign":
            target, index = net_at(position + 1)
            source, index = net_at(index + 1)
            assigns.append((target, source))
            position = index + 1
        elif word == "endmodule":
            position += 1
        else:
            cell, name = word, clean(tokens[position + 1])
            index = position + 2
            if tokens[index] != "(":
                raise SplitError(f"{path}: cannot read the statement at {cell} {name}")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise SplitError(f"{path}: cannot read the pins of {name}")
                pin = tokens[index + 1]
                nets, index = expression(index + 3)
                if tokens[index] != ")":
                    raise SplitError(f"{path}: cannot read pin {pin} of {name}")
                pins[pin] = nets
                index += 1
            if tokens[index + 1] != ";":
                raise SplitError(f"{path}: no semicolon after {name}")
            instances[name] = (cell, pins)
            position = index + 2
    if modules != 1:
        raise SplitError(f"{path}: {modules} modules, a flat netlist has one")
    return ports, instances, assigns


def read_instances(path):
    """Rows of the sign-off power table, in watts."""
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise SplitError(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SplitError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}:{number}: a power is not a number") from None
            # Internal power can be slightly negative (antenna diodes), so only finite is asked.
            if not all(math.isfinite(value) for value in values):
                raise SplitError(f"{path}:{number}: a power is not finite")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * values[3]:
                raise SplitError(f"{path}:{number}: the parts do not add up to the total")
            if fields[0] in rows:
                raise SplitError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise SplitError(f"{path}: no instance")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Transition density (1/s) and duty of each pin and port."""
    activity = {}
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise SplitError(f"{path}:{number}: cannot read the activity line")
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[key] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise SplitError(f"{path}:{number}: an activity is not a number") from None
    if not activity:
        raise SplitError(f"{path}: no activity")
    return activity


# ======================================================================
# Kinds
# ======================================================================
# Checked in order, on the instance name after the master's own kinds.
NAME_KINDS = (
    ("spare", re.compile(r"^spare_")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|delaybuf_|clock_balance_|bank_clock_buffer_|sink_clock_buffer_"
                              r"|clock_split_|slice_clock_|u_slice\d_clock_leaf$|top_clock_delay_)")),
    ("repair buffers", re.compile(r"^(rebuffer|fanout|place|split|port_buffer_|wire|max_length|load_slew|max_cap"
                                  r"|input|output|scan_buffer_)\S*$")),
)
ANONYMOUS = re.compile(r"^_\d+_$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
KIND_ORDER = ("registers", "logic", "clock gates", "clock tree", "hold buffers", "repair buffers",
              "spare", "ties", "SRAM macros", "slice macros", "physical")


def unit_of(name, level):
    if "." in name and name.startswith("u_"):
        return name.split(".", 1)[0]
    return level


def register_group(name):
    base = name.split("$", 1)[0]
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


# ======================================================================
# Analysis
# ======================================================================
class Level:
    def __init__(self, level, liberty, netlist, rows, activity, figures, clocks, frame_port):
        self.level = level
        self.liberty = liberty
        self.ports, self.instances, self.assigns = netlist
        self.rows = rows
        self.activity = activity
        self.figures = figures
        self.clocks = clocks
        self.frame_port = frame_port
        self.notes = []
        self.check_inputs()
        self.connect()
        self.classify()
        self.trace_clocks()
        self.assign_units()

    # ------------------------------------------------------------------
    def check_inputs(self):
        total = sum(row[4] for row in self.rows.values()) * 1e3
        if "power_mw" not in self.figures:
            raise SplitError("the report has no power_mw figure")
        macro_extra = 0.0
        if self.level == "dtu_top":
            macro_extra = self.figures.get("macro_power_mw", 0.0) - sum(
                row[4] for row in self.rows.values() if row[0].startswith("RM_")) * 1e3
        if abs(total + macro_extra - self.figures["power_mw"]) > 1e-3 * self.figures["power_mw"]:
            raise SplitError(f"the power table adds up to {total:.4f} mW, the report gives "
                             f"{self.figures['power_mw']:.4f} mW")
        self.table_mw = total
        self.slices_mw = macro_extra
        for name, (cell, _) in self.instances.items():
            if name not in self.rows:
                raise SplitError(f"instance {name} of the netlist is not in the power table")
            if self.rows[name][0] != cell:
                raise SplitError(f"instance {name} is {cell} in the netlist, {self.rows[name][0]} in the table")
            if cell not in self.liberty:
                raise SplitError(f"cell {cell} of {name} is in no Liberty file")
        for name, row in self.rows.items():
            if name not in self.instances and row[4] > 0 and not (
                    PHYSICAL.match(row[0]) or name.startswith("spare_")):
                raise SplitError(f"instance {name} draws power but is not in the netlist")
        for clock in self.clocks:
            if clock not in self.ports or clock not in self.activity:
                raise SplitError(f"clock port {clock} is missing from the netlist or the activity")
        if self.frame_port not in self.activity:
            raise SplitError(f"frame port {self.frame_port} has no activity")

    def direction(self, cell, pin):
        pins = self.liberty[cell]["pins"]
        if pin in pins and pins[pin]["direction"]:
            return pins[pin]["direction"]
        raise SplitError(f"pin {pin} of {cell} has no direction in the Liberty files")

    def connect(self):
        self.driver, self.loads = {}, defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                direction = self.direction(cell, pin)
                for net in nets:
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for target, source in self.assigns:
            self.loads[source].append(("<port>", target))

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise SplitError(f"pin {key} has no activity")
        return self.activity[key]

    def output_nets(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.direction(cell, pin) == "output" for net in nets]

    # ------------------------------------------------------------------
    def classify(self):
        self.kind = {}
        for name, row in self.rows.items():
            cell = row[0]
            library = self.liberty.get(cell, {})
            if cell.startswith("RM_"):
                kind = "SRAM macros"
            elif cell == "dtu_slice":
                kind = "slice macros"
            elif PHYSICAL.match(cell):
                kind = "physical"
            elif name.startswith("spare_"):
                kind = "spare"
            elif library.get("gate"):
                kind = "clock gates"
            elif library.get("sequential"):
                kind = "registers"
            elif cell.startswith("sg13g2_tie"):
                kind = "ties"
            else:
                kind = next((label for label, pattern in NAME_KINDS if pattern.match(name)), "logic")
            self.kind[name] = kind

    # ------------------------------------------------------------------
    def trace_clocks(self):
        """Walks every clock from its port through buffers and gates to the sinks."""
        self.domain_of = {}
        self.domains = {}
        self.clock_logic = []
        for clock in self.clocks:
            self.domains[clock] = {"parent": None, "root": clock, "net": clock}
            queue = deque([(clock, clock)])
            seen = set()
            while queue:
                net, domain = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in self.loads.get(net, []):
                    if name == "<port>":
                        continue
                    cell, _ = self.instances[name]
                    library = self.liberty[cell]
                    if library["gate"]:
                        if library["pins"][pin]["clock"]:
                            self.domains[name] = {"parent": domain, "root": clock, "net": self.output_nets(name)[0]}
                            self.domain_of[name] = domain
                            queue.extend((output, name) for output in self.output_nets(name))
                        continue
                    if library["sequential"] or cell.startswith("RM_") or cell == "dtu_slice":
                        if library["pins"].get(pin, {}).get("clock") or pin in ("CLK", "A_CLK", "clk_dsp", "clk_reg"):
                            self.domain_of.setdefault(name, domain)
                        continue
                    outputs = self.output_nets(name)
                    if self.kind[name] == "logic" and not re.match(r"^sg13g2_(buf|inv|dlygate)", cell):
                        self.clock_logic.append(name)
                        continue
                    if self.kind[name] not in ("clock tree", "repair buffers", "hold buffers", "logic"):
                        continue
                    self.domain_of[name] = domain
                    self.kind[name] = "clock tree"
                    queue.extend((output, domain) for output in outputs)
        for name, kind in self.kind.items():
            if kind == "registers" and name not in self.domain_of:
                raise SplitError(f"register {name} is reached by no clock")
            if kind == "clock gates" and name not in self.domains:
                raise SplitError(f"clock gate {name} is reached by no clock")
            if kind == "clock tree" and name in self.instances and name not in self.domain_of:
                self.domain_of[name] = "unreached"

    # ------------------------------------------------------------------
    def assign_units(self):
        """Gives every anonymous cell the unit of its output cone, else of its input cone."""
        self.unit = {}
        transparent = {"logic", "hold buffers", "repair buffers"}
        for name, kind in self.kind.items():
            if name not in self.instances:
                continue
            if kind in ("registers", "clock gates", "SRAM macros") or (
                    kind in transparent and unit_of(name, None)):
                self.unit[name] = unit_of(name, self.level)
        floating = [name for name, kind in self.kind.items()
                    if name in self.instances and kind in transparent and name not in self.unit]
        floating_set = set(floating)

        fanout = {}
        fanin = {}
        for name in floating:
            fanout[name] = [load for net in self.output_nets(name) for load, _ in self.loads.get(net, [])
                            if load != "<port>"]
            cell, pins = self.instances[name]
            fanin[name] = [self.driver[net][0] for pin, nets in pins.items()
                           if self.direction(cell, pin) != "output" for net in nets if net in self.driver]

        # Reverse topological order over the floating cells
        pending = {name: sum(1 for load in fanout[name] if load in floating_set) for name in floating}
        ready = deque(name for name, count in pending.items() if count == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for driver in fanin[name]:
                if driver in floating_set:
                    pending[driver] -= 1
                    if pending[driver] == 0:
                        ready.append(driver)
        self.looped = len(floating) - len(order)

        reach, output_unit = {}, {}
        self.rules = Counter()
        for name in order:
            units = set()
            votes = Counter()
            for load in fanout[name]:
                if load in floating_set:
                    units |= reach.get(load, set())
                    if output_unit.get(load):
                        votes[output_unit[load]] += 1
                elif load in self.unit:
                    units.add(self.unit[load])
                    votes[self.unit[load]] += 1
            reach[name] = units
            if len(units) == 1:
                output_unit[name] = next(iter(units))
                self.rules["output cone, one unit"] += 1
            elif units:
                best = max(sorted(votes), key=lambda unit: votes[unit]) if votes else sorted(units)[0]
                output_unit[name] = best
                self.rules["output cone, several units (direct loads vote)"] += 1
        for name, unit in output_unit.items():
            self.unit[name] = unit

        # Input cone for what is left, forward from the drivers
        left = [name for name in reversed(order) if name not in self.unit]
        left += [name for name in floating if name not in reach]
        changed = True
        while changed:
            changed = False
            for name in left:
                if name in self.unit:
                    continue
                votes = Counter(self.unit[driver] for driver in fanin[name] if driver in self.unit)
                if votes:
                    self.unit[name] = max(sorted(votes), key=lambda unit: votes[unit])
                    self.rules["input cone"] += 1
                    changed = True
        for name in left:
            if name not in self.unit:
                self.unit[name] = "unassigned"
                self.rules["no unit in either cone"] += 1
        self.anonymous = set(floating)

    # ==================================================================
    # Tables
    # ==================================================================
    def power(self, names):
        internal = switching = leakage = total = 0.0
        for name in names:
            row = self.rows[name]
            internal += row[1]
            switching += row[2]
            leakage += row[3]
            total += row[4]
        return internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3

    def level_mw(self):
        return self.figures["power_mw"]

    def kinds_table(self):
        groups = defaultdict(list)
        for name, kind in self.kind.items():
            groups[kind].append(name)
        lines = [f"Power by kind, {self.level}, {self.level_mw():.3f} mW in all",
                 f"{'kind':<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>7}"]
        for kind in KIND_ORDER:
            if kind not in groups:
                continue
            internal, switching, leakage, total = self.power(groups[kind])
            cells = len(groups[kind])
            if kind == "slice macros":
                internal = switching = leakage = float("nan")
                total = self.slices_mw
            lines.append(f"{kind:<16} {cells:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>8.4f} "
                         f"{total:>8.3f} {100 * total / self.level_mw():>6.2f}%")
        anonymous = sum(1 for name in self.anonymous if ANONYMOUS.match(name))
        lines.append("")
        lines.append(f"Unnamed cells ({len(self.anonymous)} logic and buffer cells without a unit in the name, "
                     f"{anonymous} of them _N_) by the rule that gave their unit:")
        for rule, count in self.rules.most_common():
            lines.append(f"  {rule:<50} {count:>7}")
        lines.append(f"  {'in a combinational loop, left to the input cone':<50} {self.looped:>7}")
        if self.clock_logic:
            lines.append(f"Logic cells on clock nets, not counted as clock tree: {len(self.clock_logic)}")
        return lines

    def units_table(self):
        registers, logic = defaultdict(list), defaultdict(list)
        for name, unit in self.unit.items():
            kind = self.kind[name]
            if kind == "registers":
                registers[unit].append(name)
            elif kind == "logic":
                logic[unit].append(name)
        units = sorted(set(registers) | set(logic),
                       key=lambda unit: -self.power(registers[unit] + logic[unit])[3])
        lines = [f"Registers and logic by unit, {self.level} (unnamed logic by connectivity)",
                 f"{'unit':<20} {'flops':>6} {'logic':>7} {'registers':>9} {'logic':>8} {'internal':>9} "
                 f"{'switching':>9} {'leakage':>8} {'total':>8} {'share':>7}"]
        for unit in units:
            names = registers[unit] + logic[unit]
            internal, switching, leakage, total = self.power(names)
            lines.append(f"{unit:<20} {len(registers[unit]):>6} {len(logic[unit]):>7} "
                         f"{self.power(registers[unit])[3]:>9.3f} {self.power(logic[unit])[3]:>8.3f} "
                         f"{internal:>9.3f} {switching:>9.3f} {leakage:>8.4f} {total:>8.3f} "
                         f"{100 * total / self.level_mw():>6.2f}%")
        return lines

    # ------------------------------------------------------------------
    def flop_model(self):
        """Least-squares energy per clock edge and per Q transition of each flop cell."""
        samples = defaultdict(list)
        for name, kind in self.kind.items():
            if kind != "registers":
                continue
            clock = self.pin_activity(name, "CLK")[0] / 2
            change = self.pin_activity(name, "Q")[0]
            samples[self.rows[name][0]].append((clock, change, self.rows[name][4]))
        model = {}
        for cell, points in samples.items():
            # Normal equations for power = a * clock + b * change + c
            sums = [[0.0] * 4 for _ in range(3)]
            for clock, change, power in points:
                vector = (clock, change, 1.0)
                for row in range(3):
                    for column in range(3):
                        sums[row][column] += vector[row] * vector[column]
                    sums[row][3] += vector[row] * power
            solution = solve(sums)
            if solution is None:
                raise SplitError(f"the flop energy of {cell} cannot be fitted from {len(points)} flops")
            model[cell] = solution
        return model

    def idle_power(self, name):
        """Clock power of a flop in the cycles where its Q did not change, in mW."""
        if not hasattr(self, "model"):
            self.model = self.flop_model()
        edges = self.pin_activity(name, "CLK")[0] / 2
        changes = min(1.0, self.pin_activity(name, "Q")[0] / edges) if edges else 1.0
        return self.model[self.rows[name][0]][0] * edges * (1 - changes) * 1e3

    def sinks_below(self, name, memo):
        """Kinds of clock sink that one clock buffer reaches within its own domain."""
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        for net in self.output_nets(name):
            for load, _ in self.loads.get(net, []):
                kind = self.kind.get(load)
                if kind == "clock tree" and self.domain_of.get(load) == self.domain_of.get(name):
                    found |= self.sinks_below(load, memo)
                elif kind == "registers":
                    found.add("flops")
                elif kind == "clock gates":
                    found.add("gates")
                elif kind in ("SRAM macros", "slice macros"):
                    found.add("macros")
        memo[name] = found
        return found

    def root_tree_lines(self):
        memo = {}
        lines = ["", "Buffers of the ungated roots by the sinks they reach"]
        for clock in self.clocks:
            split = defaultdict(list)
            for name in self.domain_members[clock]["tree"]:
                sinks = self.sinks_below(name, memo)
                label = "flops only" if sinks == {"flops"} else (
                    "no sink" if not sinks else " and ".join(sorted(sinks)))
                split[label].append(name)
            for label, names in sorted(split.items()):
                lines.append(f"  {clock:<8} {label:<28} {len(names):>5} buffers {self.power(names)[3]:>8.3f} mW")
        return lines

    def clock_table(self):
        members = defaultdict(lambda: {"flops": [], "tree": [], "macros": []})
        for name, domain in self.domain_of.items():
            kind = self.kind.get(name)
            if kind == "registers":
                members[domain]["flops"].append(name)
            elif kind == "clock tree":
                members[domain]["tree"].append(name)
            elif kind in ("SRAM macros", "slice macros"):
                members[domain]["macros"].append(name)
        self.domain_members = members
        lines = [f"Clock gates and ungated roots, {self.level}",
                 f"{'clock':<44} {'enable':<34} {'clocked':>8} {'en duty':>8} {'flops':>6} {'flops mW':>9} "
                 f"{'idle mW':>8} {'bufs':>5} {'bufs mW':>8} {'gate mW':>8} {'macros':>6}"]
        order = [clock for clock in self.clocks] + sorted(name for name in self.domains if name not in self.clocks)
        for domain in order:
            info = self.domains[domain]
            root_density = self.activity[info["root"]][0]
            if domain in self.clocks:
                clocked = 1.0
                enable, duty, gate_mw = "(ungated root)", float("nan"), 0.0
            else:
                clocked = self.pin_activity(domain, "GCLK")[0] / self.pin_activity(domain, "CLK")[0]
                _, pins = self.instances[domain]
                enable = pins["GATE"][0] if pins.get("GATE") else "?"
                duty = self.pin_activity(domain, "GATE")[1]
                gate_mw = self.power([domain])[3]
                clocked *= self.pin_activity(domain, "CLK")[0] / root_density
            group = members[domain]
            label = domain.replace(".u_cell", "")
            lines.append(f"{label:<44} {enable[:34]:<34} {100 * clocked:>7.1f}% {duty:>8.3f} "
                         f"{len(group['flops']):>6} {self.power(group['flops'])[3]:>9.3f} "
                         f"{sum(self.idle_power(name) for name in group['flops']):>8.3f} "
                         f"{len(group['tree']):>5} {self.power(group['tree'])[3]:>8.3f} {gate_mw:>8.4f} "
                         f"{len(group['macros']):>6}")
        idle = sum(self.idle_power(name) for name, kind in self.kind.items() if kind == "registers")
        lines.append(f"Idle clock power of every flop of the level: {idle:.3f} mW "
                     f"(fitted clock energy times clock edges without a Q change)")
        lines += self.root_tree_lines()
        unreached = [name for name, domain in self.domain_of.items() if domain == "unreached"]
        if unreached:
            lines.append(f"Clock tree cells reached by no clock: {len(unreached)}, "
                         f"{self.power(unreached)[3]:.3f} mW")
        return lines

    # ------------------------------------------------------------------
    def register_table(self, count):
        if not hasattr(self, "model"):
            self.model = self.flop_model()
        groups = defaultdict(list)
        for name, kind in self.kind.items():
            if kind == "registers":
                groups[register_group(name)].append(name)
        summary = []
        for group, names in groups.items():
            clock = sum(self.pin_activity(name, "CLK")[0] for name in names)
            changes = [2 * self.pin_activity(name, "Q")[0] / max(self.pin_activity(name, "CLK")[0], 1e-30)
                       for name in names]
            change_sum = sum(self.pin_activity(name, "Q")[0] for name in names)
            root = self.activity[self.domains[self.domain_of[names[0]]]["root"]][0]
            domains = {self.domain_of[name] for name in names}
            idle = sum(self.idle_power(name) for name in names)
            patterns = {re.sub(r"\[\d+\]", "[*]", domain.replace(".u_cell", "")) for domain in domains}
            summary.append({
                "group": group, "bits": len(names), "mw": self.power(names)[3],
                "domain": next(iter(patterns)) if len(patterns) == 1 else "mixed",
                "clocked": clock / len(names) / root,
                "ratio": change_sum / clock if clock else 0.0,
                "changes": sum(changes) / len(changes),
                "bound": 1 - min(1.0, max(changes)),
                "idle_mw": min(idle, self.power(names)[3]),
            })
        summary.sort(key=lambda item: -item["mw"])
        lines = [f"Register groups by power, {self.level} (first {count} of {len(summary)})",
                 f"{'group':<40} {'bits':>5} {'mW':>7} {'clock':<34} {'clocked':>8} {'Q/CK':>7} "
                 f"{'change':>7} {'no chg':>7} {'no chg':>7} {'idle mW':>8}",
                 f"{'':<40} {'':>5} {'':>7} {'':<34} {'':>8} {'':>7} {'bit':>7} {'bit':>7} {'word<=':>7} {'':>8}"]
        for item in summary[:count]:
            lines.append(f"{item['group'][:40]:<40} {item['bits']:>5} {item['mw']:>7.3f} {item['domain'][:34]:<34} "
                         f"{100 * item['clocked']:>7.1f}% {item['ratio']:>7.4f} {item['changes']:>7.3f} "
                         f"{100 * (1 - item['changes']):>6.1f}% {100 * item['bound']:>6.1f}% {item['idle_mw']:>8.3f}")
        lines.append("")
        lines.append("Flop energy fitted over the level's flops (power = a x clock edges + b x Q transitions + c):")
        for cell, (per_edge, per_change, constant) in sorted(self.model.items()):
            lines.append(f"  {cell:<20} a {per_edge * 1e12:8.4f} pJ   b {per_change * 1e12:8.4f} pJ   "
                         f"c {constant * 1e6:8.4f} uW")
        self.register_summary = summary
        return lines

    # ------------------------------------------------------------------
    def bank_table(self):
        frame_density, _ = self.activity[self.frame_port]
        frames = frame_density / 2
        macros = sorted(name for name, kind in self.kind.items() if kind == "SRAM macros")
        lines = [f"SRAM banks, {self.level}, {frames / 1e6:.3f} M frames/s on the workload "
                 f"({self.frame_port} rising edges)",
                 f"{'macro':<40} {'MEN':>6} {'WEN':>6} {'REN':>6} {'clock/s':>9} {'access/s':>9} "
                 f"{'wr/frame':>8} {'rd/frame':>8} {'mW':>7} {'pJ/access':>9}"]
        for name in macros:
            clock = self.pin_activity(name, "A_CLK")[0] / 2
            men = self.pin_activity(name, "A_MEN")[1]
            wen = self.pin_activity(name, "A_WEN")[1]
            ren = self.pin_activity(name, "A_REN")[1]
            if wen > men + 1e-6:
                self.notes.append(f"{name}: A_WEN is high more often than A_MEN, writes counted at A_MEN")
            accesses = men * clock
            writes = min(wen, men) * clock
            reads = accesses - writes
            power = self.power([name])[3]
            energy = power * 1e-3 / accesses * 1e12 if accesses else float("inf")
            lines.append(f"{name[:40]:<40} {men:>6.4f} {wen:>6.4f} {ren:>6.4f} {clock:>9.3g} {accesses:>9.3g} "
                         f"{writes / frames:>8.3f} {reads / frames:>8.3f} {power:>7.4f} {energy:>9.2f}")
        return lines


def solve(matrix):
    size = len(matrix)
    rows = [row[:] for row in matrix]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-300:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [value - factor * base for value, base in zip(rows[row], rows[column])]
    return tuple(rows[index][size] / rows[index][index] for index in range(size))


# ======================================================================
# Run
# ======================================================================
def analyse(signoff, liberty_paths, frame_port, clocks, registers):
    signoff = Path(signoff)
    report_path = signoff / "report.json"
    if not report_path.is_file():
        raise SplitError(f"{report_path} does not exist")
    report = json.loads(report_path.read_text())
    level = report.get("top")
    figures = report.get("figures")
    if not isinstance(figures, dict) or not level:
        raise SplitError(f"{report_path} has no top or figures")
    libraries = list(liberty_paths) + sorted(str(path) for path in (signoff / "power").glob("macro*.lib"))
    for path in libraries:
        if not Path(path).is_file():
            raise SplitError(f"Liberty file {path} does not exist")
    liberty = read_liberty(libraries)
    netlist = read_netlist(signoff / "layout" / "final.v")
    rows = read_instances(signoff / "power" / "instances.tsv")
    activity = read_activity(signoff / "activity" / "activity.tcl")
    if frame_port is None:
        frame_port = "frame_valid" if "frame_valid" in netlist[0] else "pkt_valid"
    if not clocks:
        clocks = [port for port, direction in netlist[0].items()
                  if direction == "input" and re.match(r"^clk_\w+$", port)]
    result = Level(level, liberty, netlist, rows, activity, figures, clocks, frame_port)
    tables = {
        "units": result.kinds_table() + [""] + result.units_table(),
        "gates": result.clock_table(),
        "registers": result.register_table(registers),
        "banks": result.bank_table(),
    }
    if result.notes:
        tables["notes"] = result.notes
    return result, tables


def default_liberty():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise SplitError("FLOW_HOME is not set and no --liberty was given")
    return [str(Path(home) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib")]


def write_tables(tables, out, prefix):
    out.mkdir(parents=True, exist_ok=True)
    for name, lines in tables.items():
        (out / f"{prefix}_{name}.txt").write_text("\n".join(lines) + "\n")


# ======================================================================
# Self-test
# ======================================================================
TEST_LIBERTY = """
library (test) {
  cell (sg13g2_buf_1) { pin (A) { direction : input; } pin (X) { direction : output; } }
  cell (sg13g2_nand2_1) { pin (A) { direction : input; } pin (B) { direction : input; }
                          pin (Y) { direction : output; } }
  cell (sg13g2_sdfrbpq_1) { ff (IQ, IQN) { clocked_on : "CLK"; }
                            pin (CLK) { direction : input; clock : true; } pin (D) { direction : input; }
                            pin (Q) { direction : output; } }
  cell (sg13g2_slgcp_1) { clock_gating_integrated_cell : "latch_posedge_precontrol";
                          pin (CLK) { direction : input; clock : true; } pin (GATE) { direction : input; }
                          pin (SCE) { direction : input; } pin (GCLK) { direction : output; } }
  cell (RM_TEST) { pin (A_CLK) { direction : input; clock : true; } pin (A_MEN) { direction : input; }
                   pin (A_WEN) { direction : input; } pin (A_REN) { direction : input; }
                   bus (A_DOUT) { direction : output; } }
}
"""

TEST_NETLIST = r"""
module dtu_slice (clk_dsp, frame_valid, data);
 input clk_dsp;
 output frame_valid;
 input [1:0] data;
 wire gated;
 sg13g2_buf_1 clkbuf_0_clk_dsp (.A(clk_dsp), .X(root_clk));
 sg13g2_slgcp_1 \u_beta.u_gate.u_cell  (.GATE(\u_alpha.enable ), .SCE(data[1]), .CLK(root_clk), .GCLK(gated));
 sg13g2_buf_1 clkbuf_leaf_0_gated (.A(gated), .X(leaf_clk));
 sg13g2_sdfrbpq_1 \u_alpha.enable$_DFF_PN0_  (.CLK(root_clk), .D(data[0]), .Q(\u_alpha.enable ));
 sg13g2_nand2_1 _10_ (.A(\u_alpha.enable ), .B(data[1]), .Y(n10));
 sg13g2_buf_1 hold1 (.A(n10), .X(n11));
 sg13g2_sdfrbpq_1 \u_beta.word[0]$_DFFE_PN0P_  (.CLK(leaf_clk), .D(n11), .Q(\u_beta.word[0] ));
 sg13g2_sdfrbpq_1 \u_beta.word[1]$_DFFE_PN0P_  (.CLK(leaf_clk), .D(\u_beta.word[0] ), .Q(\u_beta.word[1] ));
 sg13g2_nand2_1 _11_ (.A(\u_beta.word[1] ), .B(\u_beta.word[0] ), .Y(frame_valid));
 RM_TEST \u_beta.u_macro  (.A_CLK(root_clk), .A_MEN(\u_beta.word[0] ), .A_WEN(\u_beta.word[1] ),
    .A_REN(n11), .A_DOUT({d1, d0}));
endmodule
"""

TEST_ROWS = [
    ("clkbuf_0_clk_dsp", "sg13g2_buf_1", 1.0e-4), ("u_beta.u_gate.u_cell", "sg13g2_slgcp_1", 2.0e-5),
    ("clkbuf_leaf_0_gated", "sg13g2_buf_1", 3.0e-5), ("u_alpha.enable$_DFF_PN0_", "sg13g2_sdfrbpq_1", 4.0e-5),
    ("_10_", "sg13g2_nand2_1", 1.0e-5), ("hold1", "sg13g2_buf_1", 1.0e-6),
    ("u_beta.word[0]$_DFFE_PN0P_", "sg13g2_sdfrbpq_1", 2.0e-5),
    ("u_beta.word[1]$_DFFE_PN0P_", "sg13g2_sdfrbpq_1", 3.0e-5),
    ("_11_", "sg13g2_nand2_1", 5.0e-6), ("u_beta.u_macro", "RM_TEST", 5.0e-4),
    ("FILLER_0", "sg13g2_fill_1", 0.0),
]

TEST_ACTIVITY = {
    "clk_dsp": (2.4e8, 0.5), "frame_valid": (8.0e6, 0.0333), "data[0]": (1e6, 0.5), "data[1]": (1e6, 0.5),
    "clkbuf_0_clk_dsp.A": (2.4e8, 0.5), "clkbuf_0_clk_dsp.X": (2.4e8, 0.5),
    "u_beta.u_gate.u_cell.CLK": (2.4e8, 0.5), "u_beta.u_gate.u_cell.GCLK": (6.0e7, 0.125),
    "u_beta.u_gate.u_cell.GATE": (2e6, 0.25), "u_beta.u_gate.u_cell.SCE": (1e6, 0.5),
    "clkbuf_leaf_0_gated.A": (6.0e7, 0.125), "clkbuf_leaf_0_gated.X": (6.0e7, 0.125),
    "u_alpha.enable$_DFF_PN0_.CLK": (2.4e8, 0.5), "u_alpha.enable$_DFF_PN0_.D": (1e6, 0.5),
    "u_alpha.enable$_DFF_PN0_.Q": (2e6, 0.25),
    "_10_.A": (2e6, 0.25), "_10_.B": (1e6, 0.5), "_10_.Y": (1e6, 0.8),
    "hold1.A": (1e6, 0.8), "hold1.X": (1e6, 0.8),
    "u_beta.word[0]$_DFFE_PN0P_.CLK": (6.0e7, 0.125), "u_beta.word[0]$_DFFE_PN0P_.D": (1e6, 0.8),
    "u_beta.word[0]$_DFFE_PN0P_.Q": (1e6, 0.8),
    "u_beta.word[1]$_DFFE_PN0P_.CLK": (6.0e7, 0.125), "u_beta.word[1]$_DFFE_PN0P_.D": (1e6, 0.8),
    "u_beta.word[1]$_DFFE_PN0P_.Q": (5e5, 0.1),
    "_11_.A": (5e5, 0.1), "_11_.B": (1e6, 0.8), "_11_.Y": (4e6, 0.0333),
    "u_beta.u_macro.A_CLK": (2.4e8, 0.5), "u_beta.u_macro.A_MEN": (1e6, 0.0666667),
    "u_beta.u_macro.A_WEN": (5e5, 0.0333333), "u_beta.u_macro.A_REN": (1e6, 0.8),
}


def build_test_case(folder, damage=None):
    (folder / "power").mkdir(parents=True)
    (folder / "layout").mkdir()
    (folder / "activity").mkdir()
    (folder / "test.lib").write_text(TEST_LIBERTY)
    netlist = TEST_NETLIST
    if damage == "netlist without a gate":
        netlist = "\n".join(line for line in netlist.splitlines() if "u_gate.u_cell" not in line)
    (folder / "layout" / "final.v").write_text(netlist)
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, total in TEST_ROWS:
        if damage == "netlist without a gate" and "u_gate" in name:
            continue
        rows.append(f"{name}\t{cell}\t{total * 0.6!r}\t{total * 0.4!r}\t0.0\t{total!r}")
    if damage == "corrupted power row":
        rows[3] = rows[3].replace("\t", " ", 1)
    if damage == "power row with a wrong total":
        fields = rows[5].split("\t")
        fields[5] = repr(float(fields[5]) * 3)
        rows[5] = "\t".join(fields)
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    activity = dict(TEST_ACTIVITY)
    if damage == "activity without the gated clock":
        del activity["u_beta.u_gate.u_cell.GCLK"]
    lines = []
    for key, (density, duty) in activity.items():
        escaped = re.sub(r"([\[\]$])", r"\\\1", key)
        lines.append(f'set "::so::activity({escaped})" {{{density} {duty}}}')
    if damage == "unreadable activity line":
        lines.insert(2, 'set "::so::activity(_10_.A)" {2e6}')
    (folder / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
    total = sum(total for name, _, total in TEST_ROWS if not (damage == "netlist without a gate" and "u_gate" in name))
    figures = {"power_mw": total * 1e3, "macro_power_mw": 0.5}
    if damage == "report power off the table":
        figures["power_mw"] *= 1.1
    (folder / "report.json").write_text(json.dumps({"top": "dtu_slice", "figures": figures}))
    return folder


def self_test():
    failures = []
    with tempfile.TemporaryDirectory() as temporary:
        base = build_test_case(Path(temporary) / "good")
        try:
            result, tables = analyse(base, [str(base / "test.lib")], None, None, 10)
        except SplitError as error:
            print(f"SELF-TEST: the good case failed: {error}")
            return 1
        expected = {
            "kind of clkbuf_leaf_0_gated": (result.kind["clkbuf_leaf_0_gated"], "clock tree"),
            "kind of hold1": (result.kind["hold1"], "hold buffers"),
            "unit of _10_ (output cone)": (result.unit["_10_"], "u_beta"),
            "unit of _11_ (input cone)": (result.unit["_11_"], "u_beta"),
            "domain of u_beta.word[0]": (result.domain_of["u_beta.word[0]$_DFFE_PN0P_"], "u_beta.u_gate.u_cell"),
            "flops behind the gate": (len(result.domain_members["u_beta.u_gate.u_cell"]["flops"]), 2),
        }
        clock_row = next(line for line in tables["gates"] if line.startswith("u_beta.u_gate"))
        expected["gate clocked share"] = ("25.0%" in clock_row, True)
        bank_row = next(line for line in tables["banks"] if line.startswith("u_beta.u_macro"))
        expected["bank writes and reads per frame"] = (bank_row.split()[6:8], ["1.000", "1.000"])
        for label, (found, wanted) in expected.items():
            if found != wanted:
                failures.append(f"good case: {label} is {found!r}, expected {wanted!r}")
        for damage in ("corrupted power row", "power row with a wrong total", "netlist without a gate",
                       "activity without the gated clock", "unreadable activity line",
                       "report power off the table"):
            folder = build_test_case(Path(temporary) / damage.replace(" ", "_"), damage)
            try:
                analyse(folder, [str(folder / "test.lib")], None, None, 10)
            except SplitError as error:
                print(f"SELF-TEST: {damage}: rejected ({error})")
                continue
            failures.append(f"{damage}: accepted")
    for failure in failures:
        print(f"SELF-TEST FAIL: {failure}")
    print("POWER SPLIT SELF-TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", help="a sign-off run folder of one level")
    parser.add_argument("--liberty", action="append", help="standard-cell Liberty (default: the kit's typical)")
    parser.add_argument("--clock", action="append", help="clock port (default: every clk_* input)")
    parser.add_argument("--frame-port", help="port with one rising edge a frame")
    parser.add_argument("--registers", type=int, default=25, help="register groups to list")
    parser.add_argument("--label", help="run named in the first line of the output")
    parser.add_argument("--out", help="folder for the tables, one file a table")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.signoff:
        parser.error("a sign-off run folder is needed")
    try:
        _, tables = analyse(arguments.signoff, arguments.liberty or default_liberty(), arguments.frame_port,
                            arguments.clock, arguments.registers)
    except (SplitError, OSError, json.JSONDecodeError) as error:
        print(f"POWER SPLIT FAIL: {error}")
        return 1
    level = "dtu_slice" if "dtu_slice" in tables["units"][0] else "dtu_top"
    label = f", {arguments.label}" if arguments.label else ""
    print(f"Generated by scripts/power_split.py from the sign-off run of {level}{label}")
    print()
    for lines in tables.values():
        print("\n".join(lines))
        print()
    if arguments.out:
        write_tables(tables, Path(arguments.out), level.replace("dtu_", ""))
    print("POWER SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
