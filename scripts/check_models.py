#!/usr/bin/env python3
"""Holds a block's Liberty timing model to the routed block's own timing at the same corner."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE_PS = 10.0

# What the model may hold, level by level; anything else is an unread line
LIBRARY_ATTRIBUTES = {
    "comment", "delay_model", "simulation", "capacitive_load_unit", "leakage_power_unit", "current_unit",
    "pulling_resistance_unit", "time_unit", "voltage_unit", "library_features", "input_threshold_pct_rise",
    "input_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_rise",
    "slew_upper_threshold_pct_fall", "slew_derate_from_library", "nom_process", "nom_temperature",
    "nom_voltage", "voltage_map",
}
TEMPLATE_ATTRIBUTES = {"variable_1", "variable_2", "index_1", "index_2"}
TYPE_ATTRIBUTES = {"base_type", "data_type", "bit_width", "bit_from", "bit_to", "downto"}
CELL_ATTRIBUTES = {"area", "is_macro_cell", "timing_model_type", "dont_use", "dont_touch"}
PG_PIN_ATTRIBUTES = {"pg_type", "voltage_name"}
BUS_ATTRIBUTES = {"bus_type", "direction", "capacitance"}
PIN_ATTRIBUTES = {
    "direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance", "rise_capacitance_range",
    "fall_capacitance_range", "max_transition", "max_capacitance",
}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}
TABLE_ATTRIBUTES = {"values", "index_1", "index_2"}
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}

# Timing types by the figure of the block that each stands for
SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
DELAY_TYPES = {"rising_edge"}
CLOCK_TYPES = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}

GROUP = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.groups = []


def split_args(text):
    return [item.strip().strip('"') for item in re.findall(r'\s*("[^"]*"|[^,]+)', text) if item.strip()]


def numbers(text, line):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise ModelError(f"line {line}: numbers expected in '{text}'") from None


def read_groups(path):
    """The model's group tree. Every line is a group, an attribute, a closing
    brace, a comment or blank, or the read fails."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), text, flags=re.S)
    lines = text.split("\n")
    root = Group("file", [], 0)
    stack = [root]
    number = 0
    while number < len(lines):
        first = number + 1
        line = lines[number]
        while line.rstrip().endswith("\\"):
            number += 1
            if number == len(lines):
                raise ModelError(f"line {first}: continued past the end of the file")
            line = line.rstrip()[:-1] + lines[number]
        number += 1
        line = line.strip()
        if not line:
            continue
        if line == "}":
            if len(stack) == 1:
                raise ModelError(f"line {first}: closing brace with no open group")
            stack.pop()
        elif match := GROUP.match(line):
            group = Group(match[1], split_args(match[2]), first)
            stack[-1].groups.append(group)
            stack.append(group)
        elif match := SIMPLE.match(line):
            stack[-1].attributes[match[1]] = (match[2].strip('"'), first)
        elif match := COMPLEX.match(line):
            stack[-1].attributes[match[1]] = (split_args(match[2]), first)
        else:
            raise ModelError(f"line {first}: not read: {line[:80]}")
    if len(stack) != 1:
        raise ModelError(f"line {stack[-1].line}: group {stack[-1].kind} is not closed")
    return root


def only(group, attributes, groups=()):
    for name, (_, line) in group.attributes.items():
        if name not in attributes:
            raise ModelError(f"line {line}: attribute {name} of {group.kind} not read by this check")
    for child in group.groups:
        if child.kind not in groups:
            raise ModelError(f"line {child.line}: group {child.kind} in {group.kind} not read by this check")


class Table:
    def __init__(self, kind, variables, indices, values, line):
        self.kind, self.variables, self.indices, self.values, self.line = kind, variables, indices, values, line

    def points(self):
        """((index position, ...), {variable: index value}, table value) for every entry."""
        if not self.variables:
            yield (), {}, self.values[0][0]
            return
        first = self.indices[0]
        second = self.indices[1] if len(self.variables) > 1 else [None]
        for i, x in enumerate(first):
            for j, y in enumerate(second):
                at = {self.variables[0]: x}
                if y is not None:
                    at[self.variables[1]] = y
                yield ((i, j) if y is not None else (i,)), at, self.values[i][j if y is not None else 0]


class Arc:
    def __init__(self, pin, related, timing_type, early, tables, line):
        self.pin, self.related, self.type, self.early, self.tables, self.line = \
            pin, related, timing_type, early, tables, line
        # Early or late timing of the block that the arc stands for
        if timing_type in DELAY_TYPES:
            self.sides = ("early",) if early else ("late",)
        elif timing_type in {"min_clock_tree_path", "max_clock_tree_path"}:
            self.sides = ("early",) if timing_type.startswith("min") else ("late",)
        else:
            self.sides = (None,)

    @property
    def name(self):
        related = f"{self.related} -> " if self.related else ""
        return f"{related}{self.pin} {self.type}"


class Model:
    def __init__(self, path):
        root = read_groups(path)
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(libraries) != 1 or len(root.groups) != 1 or root.attributes:
            raise ModelError("the file must hold exactly one library group")
        library = libraries[0]
        only(library, LIBRARY_ATTRIBUTES, {"lu_table_template", "type", "cell"})

        unit, _ = library.attributes.get("time_unit", ("1ns", 0))
        if unit.lower() not in {key.lower() for key in TIME_UNITS}:
            raise ModelError(f"time unit {unit} not read by this check")
        self.time_scale = {key.lower(): value for key, value in TIME_UNITS.items()}[unit.lower()]
        load, _ = library.attributes.get("capacitive_load_unit", (["1", "pf"], 0))
        if load[1].lower() not in CAP_UNITS:
            raise ModelError(f"capacitance unit {load} not read by this check")
        self.cap_scale = float(load[0]) * CAP_UNITS[load[1].lower()]

        templates = {"scalar": ([], [])}
        for group in library.groups:
            if group.kind == "lu_table_template":
                only(group, TEMPLATE_ATTRIBUTES)
                variables, indices = [], []
                for number in (1, 2):
                    if f"variable_{number}" in group.attributes:
                        variables.append(group.attributes[f"variable_{number}"][0])
                        values, line = group.attributes[f"index_{number}"]
                        indices.append(numbers(values[0], line))
                templates[group.args[0]] = (variables, indices)
            elif group.kind == "type":
                only(group, TYPE_ATTRIBUTES)

        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            raise ModelError("the library must hold exactly one cell")
        cell = cells[0]
        self.cell = cell.args[0]
        only(cell, CELL_ATTRIBUTES, {"pg_pin", "pin", "bus"})
        pins = []
        for group in cell.groups:
            if group.kind == "pg_pin":
                only(group, PG_PIN_ATTRIBUTES)
            elif group.kind == "bus":
                only(group, BUS_ATTRIBUTES, {"pin"})
                pins += group.groups
            else:
                pins.append(group)

        self.pins = {}
        self.arcs = []
        for group in pins:
            only(group, PIN_ATTRIBUTES, {"timing"})
            name = group.args[0]
            attributes = {key: value for key, (value, _) in group.attributes.items()}
            self.pins[name] = {
                "direction": attributes.get("direction"),
                "clock": attributes.get("clock") == "true",
                "capacitance": float(attributes.get("capacitance", 0.0)) * self.cap_scale,
            }
            for timing in group.groups:
                self.arcs.append(self.read_arc(name, timing, templates))

        # Early times stand in the delay groups with an sdf_cond. A delay arc
        # without an early twin serves early timing at the top too.
        twins = defaultdict(list)
        for arc in self.arcs:
            if arc.type in DELAY_TYPES:
                twins[(arc.pin, arc.related, arc.type)].append(arc)
        for group in twins.values():
            if len(group) == 1:
                group[0].sides = ("late", "early")
            elif sorted(arc.early for arc in group) != [False, True]:
                raise ModelError(f"line {group[0].line}: {group[0].name} needs one early and one late group")

    def read_arc(self, pin, timing, templates):
        only(timing, TIMING_ATTRIBUTES, TABLES)
        attributes = {key: value for key, (value, _) in timing.attributes.items()}
        timing_type = attributes.get("timing_type", "combinational")
        if timing_type not in SETUP_TYPES | HOLD_TYPES | DELAY_TYPES | CLOCK_TYPES:
            raise ModelError(f"line {timing.line}: timing type {timing_type} not read by this check")
        related = attributes.get("related_pin")
        if timing_type not in {"min_clock_tree_path", "max_clock_tree_path"} and not related:
            raise ModelError(f"line {timing.line}: {timing_type} arc without a related pin")
        tables = {}
        for group in timing.groups:
            variables, indices = templates.get(group.args[0], (None, None))
            if variables is None:
                raise ModelError(f"line {group.line}: unknown template {group.args[0]}")
            only(group, TABLE_ATTRIBUTES)
            indices = list(indices)
            for number in (1, 2):
                if f"index_{number}" in group.attributes:
                    values, line = group.attributes[f"index_{number}"]
                    indices[number - 1] = numbers(values[0], line)
            rows, line = group.attributes["values"]
            values = [numbers(row, line) for row in rows]
            if len(variables) == 1 and len(values) == 1:
                values = [[value] for value in values[0]]
            shape = (len(indices[0]) if variables else 1, len(indices[1]) if len(variables) > 1 else 1)
            if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
                raise ModelError(f"line {group.line}: {group.kind} values do not match the template's indices")
            for variable in variables:
                if variable not in {"related_pin_transition", "constrained_pin_transition",
                                    "input_net_transition", "total_output_net_capacitance"}:
                    raise ModelError(f"line {group.line}: table variable {variable} not read by this check")
            tables[group.kind] = Table(group.kind, variables, indices, values, group.line)
        return Arc(pin, related, timing_type, "sdf_cond" in attributes, tables, timing.line)


class Point:
    """One table entry, with the condition that the block is timed under."""

    def __init__(self, arc, side, table, position, at, value, conditions):
        self.arc, self.side, self.table, self.position, self.at, self.value, self.conditions = \
            arc, side, table, position, at, value, conditions

    @property
    def kind(self):
        return self.arc.type + (" early" if self.arc.type in DELAY_TYPES and self.side == "early" else "")

    def describe(self):
        where = ", ".join(f"{variable} {value:g}" for variable, value in self.at.items())
        name = self.arc.name + (" early" if self.kind.endswith("early") else "")
        return f"{name} {self.table}" + (f" at {where}" if where else "")


def points_of(model):
    """Every table entry of the model, in ps, with what it needs: the slew at a
    clock or data input, or the load outside an output, in ps and fF."""
    points = []
    for arc in model.arcs:
        for kind, table in arc.tables.items():
            for position, at, value in table.points():
                conditions = {}
                for variable, index in at.items():
                    if variable == "related_pin_transition":
                        conditions[("clock", arc.related)] = index * model.time_scale
                    elif variable == "constrained_pin_transition":
                        conditions[("slew", arc.pin)] = index * model.time_scale
                    elif variable == "input_net_transition":
                        clock = arc.related or arc.pin
                        conditions[("clock", clock)] = index * model.time_scale
                    else:
                        outside = index * model.cap_scale - model.pins[arc.pin]["capacitance"]
                        if outside < -1e-6:
                            raise ModelError(f"line {table.line}: load {index} lies below the pin's own capacitance")
                        conditions[("load", arc.pin)] = round(max(outside, 0.0), 6)
                for side in arc.sides:
                    points.append(Point(arc, side, kind, position, at, value * model.time_scale, conditions))
    return points


def pack(points):
    """Points grouped into timing runs whose conditions agree."""
    runs = []
    remaining = sorted(points, key=lambda point: (point.position, point.arc.pin, point.table))
    while remaining:
        assignment, served, rest = {}, [], []
        for point in remaining:
            if all(assignment.get(key, value) == value for key, value in point.conditions.items()):
                assignment.update(point.conditions)
                served.append(point)
            else:
                rest.append(point)
        runs.append((assignment, served))
        remaining = rest
    return runs


def tcl_dict(pairs):
    return "{" + " ".join(f"{name} {value:.6g}" for name, value in sorted(pairs)) + "}"


def write_plan(model, points, runs, path):
    lines = [f"# generated by scripts/check_models.py from the model of {model.cell}"]
    for arc in model.arcs:
        if arc.type in SETUP_TYPES | HOLD_TYPES:
            lines.append(f"input {arc.pin} {arc.related}")
        elif arc.type in DELAY_TYPES:
            lines.append(f"output {arc.pin} {arc.related}")
    lines = list(dict.fromkeys(lines))
    for number, (assignment, served) in enumerate(runs, 1):
        clocks = tcl_dict((name, value) for (kind, name), value in assignment.items() if kind == "clock")
        slews = tcl_dict((name, value) for (kind, name), value in assignment.items() if kind == "slew")
        loads = tcl_dict((name, value) for (kind, name), value in assignment.items() if kind == "load")
        measured = sorted({point.arc.pin for point in served if point.arc.type in CLOCK_TYPES})
        lines.append(f"run {number} {clocks} {slews} {loads} {{{' '.join(measured)}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_times(path):
    clocks, arcs, values = {}, set(), {}
    for line in Path(path).read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "clock":
            info = dict(zip(fields[2::2], fields[3::2]))
            clocks[fields[1]] = {"period": float(info["period"]), "rise": float(info["rise"]),
                                 "fall": float(info["fall"]), "sources": fields[fields.index("sources") + 1:]}
        elif fields[0] == "baseline":
            values[("baseline", fields[1], fields[2], fields[3])] = float(fields[4])
        elif fields[0] == "arc":
            arcs.add(tuple(fields[1:4]))
        else:
            value = fields[4]
            values[(int(fields[0]), fields[1], fields[2], fields[3])] = \
                math.inf if "INF" in value.upper() else float(value)
    return clocks, arcs, values


def sdc_cell_derates(path):
    """Early and late cell derates that the SDC sets for the whole design."""
    derates = {"early": 1.0, "late": 1.0}
    for line in Path(path).read_text().split("\n"):
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        if any(word.startswith("[") for word in words):
            continue
        flags = {word for word in words[1:-1] if word.startswith("-")}
        if flags - {"-early", "-late", "-cell_delay", "-net_delay"}:
            raise ModelError(f"derate not read by this check: {line.strip()}")
        if "-net_delay" in flags and "-cell_delay" not in flags:
            continue
        for side in ("early", "late"):
            if f"-{side}" in flags or not flags & {"-early", "-late"}:
                derates[side] = float(words[-1])
    return derates


def block_value(point, runs_of, clocks, clock_of_port, values):
    """The block's figure for a point, in ps, or None if the block has none."""
    arc, table = point.arc, point.table
    run = runs_of[id(point)]
    edge = "rise" if table.startswith(("rise", "cell_rise")) else "fall"
    if arc.type in CLOCK_TYPES:
        clock = clock_of_port.get(arc.pin)
        if clock is None:
            return None
        waveform = clocks[clock]
        if arc.type == "minimum_period":
            return values.get(("baseline", "clock", clock, "min_period"))
        if arc.type == "min_pulse_width":
            high = waveform["fall"] - waveform["rise"]
            width = high if edge == "rise" else waveform["period"] - high
            slack = values.get((run, "clock", clock, f"pulse_slack_{'high' if edge == 'rise' else 'low'}"))
            return None if slack is None else width - slack
        side = "max" if arc.type == "max_clock_tree_path" else "min"
        return values.get((run, "clock", clock, f"latency_{side}_{edge}"))

    clock = clock_of_port.get(arc.related)
    if clock is None:
        return None
    waveform = clocks[clock]
    if arc.type in SETUP_TYPES:
        slack = values.get((run, "port", arc.pin, f"slack_max_{edge}"))
        return None if slack is None or math.isinf(slack) else waveform["period"] - slack
    if arc.type in HOLD_TYPES:
        slack = values.get((run, "port", arc.pin, f"slack_min_{edge}"))
        return None if slack is None or math.isinf(slack) else -slack
    side = "min" if point.side == "early" else "max"
    if table.startswith("cell"):
        arrival = values.get((run, "port", arc.pin, f"arrival_{side}_{edge}"))
        return None if arrival is None or math.isinf(arrival) else arrival - waveform["rise"]
    slew = values.get((run, "port", arc.pin, f"slew_{side}_{edge}"))
    return None if slew is None or math.isinf(slew) else slew


def arc_class(arc_type):
    if arc_type in SETUP_TYPES:
        return "setup"
    if arc_type in HOLD_TYPES:
        return "hold"
    return "delay"


def plan(args):
    model = Model(args.model)
    points = points_of(model)
    runs = pack(points)
    write_plan(model, points, runs, args.plan)
    print(f"{args.model}: {len(model.pins)} pins, {len(model.arcs)} arcs, {len(points)} table entries in {len(runs)} runs")


def compare(args):
    model = Model(args.model)
    points = points_of(model)
    runs = pack(points)
    runs_of = {id(point): number for number, (_, served) in enumerate(runs, 1) for point in served}
    clocks, block_arcs, values = read_times(args.times)
    clock_of_port = {port: name for name, clock in clocks.items() for port in clock["sources"]}
    derates = sdc_cell_derates(args.sdc)

    failures = []

    # Arcs present on one side only
    model_arcs = set()
    for arc in model.arcs:
        if arc.type in SETUP_TYPES | HOLD_TYPES | DELAY_TYPES:
            model_arcs.add((arc.pin, clock_of_port.get(arc.related, arc.related), arc_class(arc.type)))
    for pin, clock, kind in sorted(block_arcs - model_arcs):
        failures.append(f"missing arc: the block has {kind} paths between {pin} and {clock}, the model none")
    for pin, clock, kind in sorted(model_arcs - block_arcs):
        failures.append(f"extra arc: the model has a {kind} arc between {pin} and {clock}, the block no path")
    for name, clock in clocks.items():
        for arc_type in sorted(CLOCK_TYPES):
            if not any(arc.type == arc_type and arc.pin in clock["sources"] for arc in model.arcs):
                failures.append(f"missing arc: no {arc_type} for {name}")

    # Edges that the block times and the model leaves out
    tables_of = defaultdict(set)
    for arc in model.arcs:
        if arc.type in SETUP_TYPES | HOLD_TYPES:
            tables_of[(arc.pin, arc_class(arc.type))] |= set(arc.tables)
    for (run, what, name, quantity), value in values.items():
        if what != "port" or not quantity.startswith("slack") or math.isinf(value):
            continue
        kind = "setup" if quantity.startswith("slack_max") else "hold"
        table = f"{quantity.rsplit('_', 1)[1]}_constraint"
        if (name, kind) in tables_of and table not in tables_of[(name, kind)]:
            failures.append(f"missing table: {name} {kind} has no {table}, the block times that edge")
            tables_of[(name, kind)].add(table)

    # Every table entry against the block. Delay arcs come without the
    # derates, which the top applies to them as to any cell; checks and
    # transitions come as the block is signed off.
    results = []
    for point in points:
        block = block_value(point, runs_of, clocks, clock_of_port, values)
        if block is None:
            failures.append(f"no figure: the block has no timing for {point.describe()}")
            continue
        model_value = point.value
        if point.table.startswith("cell"):
            model_value *= derates[point.side]
        difference = model_value - block
        results.append((difference, point, model_value, block))
        if abs(difference) > args.tolerance:
            failures.append(f"off by {difference:+.1f} ps: {point.describe()}: model {model_value:.1f}, block {block:.1f}")

    lines = [f"{args.model}: {len(model.arcs)} arcs, {len(results)} of {len(points)} table entries compared"
             f" within {args.tolerance:g} ps, cell derates {derates['early']:g} early and {derates['late']:g} late"]
    if results:
        difference, point, model_value, block = max(results, key=lambda result: abs(result[0]))
        lines.append(f"largest difference {difference:+.2f} ps: {point.describe()}: model {model_value:.2f},"
                     f" block {block:.2f}")
    by_type = defaultdict(list)
    for difference, point, _, _ in results:
        by_type[point.kind].append(abs(difference))
    for kind, differences in sorted(by_type.items()):
        lines.append(f"  {kind:<24} {len(differences):>6} entries, largest difference {max(differences):.2f} ps")
    lines.append(f"{len(failures)} failures")
    lines += failures
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[: len(lines) - len(failures)] + failures[:20]))
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more in {args.report}")
    print("FAIL" if failures else "PASS", args.model)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("plan", help="read the model and write the points to time")
    step.add_argument("model")
    step.add_argument("plan")
    step = commands.add_parser("compare", help="compare the model with the block's times")
    step.add_argument("model")
    step.add_argument("plan")
    step.add_argument("times")
    step.add_argument("sdc", help="the SDC that the model was written from")
    step.add_argument("report")
    step.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    args = parser.parse_args()
    try:
        return plan(args) if args.command == "plan" else compare(args)
    except (ModelError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {args.model}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
