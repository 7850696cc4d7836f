#!/usr/bin/env python3
# =============================================================================
# liberty_compare.py  Block Liberty views against the routed port timing
# =============================================================================

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

# The floor is a quarter of the hold uncertainty that the chip top adds at
# the block's ports. Output arcs are read between load points 2.88 and
# 23.04 fF, and that interpolation error grows with the arc, hence the share.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

# Ports by interface, first match wins
GROUPS = [
    ("enqueue", r"enq_"),
    ("credit", r"deq_credit"),
    ("dequeue", r"deq_"),
    ("time stamp", r"ts_now"),
    ("ring", r"ring_(in|out)_"),
    ("scan", r"scan_"),
    ("reset", r"(rst_n|ring_rst_n)$"),
    ("clock", r"(clk|ring_clk)$"),
]

# The SDC bounds the resets with set_max_delay -ignore_clock_latency and
# drops their hold check. A Liberty view has no way to carry either, so their
# arcs are listed but left out of the verdict.
OUTSIDE_VERDICT = {"reset"}

CHECKS = ("setup", "hold", "late", "early")


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"unreadable Liberty text at line {line}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0
    root = Group("root", [])
    stack = [root]
    while index < len(stream):
        token = stream[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in Liberty text")
            index += 1
            continue
        name = token
        after = stream[index + 1] if index + 1 < len(stream) else ""
        if after == ":":
            value = []
            index += 2
            while stream[index] != ";":
                value.append(unquote(stream[index]))
                index += 1
            stack[-1].attributes[name] = " ".join(value)
            index += 1
        elif after == "(":
            args = []
            index += 2
            while stream[index] != ")":
                if stream[index] != ",":
                    args.append(unquote(stream[index]))
                index += 1
            index += 1
            if index < len(stream) and stream[index] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, args)
                if index < len(stream) and stream[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected Liberty token '{name}' before '{after}'")
    if len(stack) != 1:
        raise ValueError("Liberty text ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


# -----------------------------------------------------------------------------
# Table lookup
# -----------------------------------------------------------------------------
def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Table:
    def __init__(self, group, templates):
        template = group.args[0] if group.args else "scalar"
        if template == "scalar":
            self.variables, self.axes = [], []
        else:
            if template not in templates:
                raise ValueError(f"unknown table template {template}")
            variables, axes = templates[template]
            self.variables = list(variables)
            self.axes = [list(axis) for axis in axes]
        for position in range(len(self.variables)):
            own = group.attributes.get(f"index_{position + 1}")
            if own:
                self.axes[position] = numbers(own[0])
        rows = group.attributes.get("values")
        if not rows:
            raise ValueError(f"table without values in {group.kind}")
        self.rows = [numbers(row) for row in rows]

    def value(self, point):
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.axes[0], self.rows[0], point[self.variables[0]])
        first, second = self.variables
        column = [interpolate(self.axes[1], row, point[second]) for row in self.rows]
        return interpolate(self.axes[0], column, point[first])


def read_templates(library):
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group.attributes]
        axes = [numbers(group.attributes[f"index_{n}"][0]) for n in range(1, len(variables) + 1)]
        templates[group.args[0]] = (variables, axes)
    return templates


# -----------------------------------------------------------------------------
# Arcs of the view
# -----------------------------------------------------------------------------
CONSTRAINT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def pins_of(cell):
    pins = list(cell.find("pin"))
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))
    return pins


def view_arcs(path, cell_name):
    """Arc tables by (port, clock, check, edge)."""
    with open(path) as file:
        root = parse_liberty(file.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    library = libraries[0]
    templates = read_templates(library)
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {cell_name}")

    arcs = {}
    ports = set()
    for pin in pins_of(cells[0]):
        port = pin.args[0]
        ports.add(port)
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "")
            if kind in CLOCK_PIN_TYPES:
                continue
            if kind in CONSTRAINT_TYPES:
                check = CONSTRAINT_TYPES[kind]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                # Early times stand in the groups with an sdf_cond
                check = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise ValueError(f"{path}: pin {port} has an arc of type '{kind}' that the check does not know")
            for edge, table_kind in tables.items():
                found = timing.find(table_kind)
                if len(found) != 1:
                    raise ValueError(f"{path}: pin {port} {kind} has {len(found)} {table_kind} tables")
                key = (port, clock, check, edge)
                if key in arcs:
                    raise ValueError(f"{path}: pin {port} has two {check} arcs against {clock}")
                arcs[key] = Table(found[0], templates)
    return arcs, ports


# -----------------------------------------------------------------------------
# Routed figures
# -----------------------------------------------------------------------------
COLUMNS = ["port", "direction", "clock", "check", "edge", "value_ps", "clock_slew_ps",
           "data_slew_ps", "load_ff", "launch_clock", "other_end"]


def routed_figures(path):
    figures = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ValueError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields, not {len(COLUMNS)}")
            entry = dict(zip(COLUMNS, row))
            key = (entry["port"], entry["clock"], entry["check"], entry["edge"])
            if key in figures:
                raise ValueError(f"{path}:{number}: second line for {key}")
            figures[key] = entry
    if not figures:
        raise ValueError(f"{path}: no port figures")
    return figures


def operating_point(entry):
    point = {
        "related_pin_transition": float(entry["clock_slew_ps"]),
        "input_net_transition": float(entry["clock_slew_ps"]),
    }
    if entry["data_slew_ps"] != "-":
        point["constrained_pin_transition"] = float(entry["data_slew_ps"])
    if entry["load_ff"] != "-":
        point["total_output_net_capacitance"] = float(entry["load_ff"])
    return point


# -----------------------------------------------------------------------------
# Comparison of one corner
# -----------------------------------------------------------------------------
def compare(corner, lib_path, routed_path, cell_name):
    arcs, view_ports = view_arcs(lib_path, cell_name)
    figures = routed_figures(routed_path)
    results = []
    failures = []

    for key in sorted(set(arcs) | set(figures)):
        port, clock, check, edge = key
        group = group_of(port)
        entry = figures.get(key)
        table = arcs.get(key)
        if entry is not None and entry["launch_clock"] != clock:
            failures.append(f"{corner} {port} {check} {edge} against {clock}: launched by {entry['launch_clock']}")
            continue
        if table is None or entry is None:
            where = "the view has no arc" if table is None else "the routed block has no path"
            results.append((group, key, None, None, None, where))
            if group not in OUTSIDE_VERDICT:
                failures.append(f"{corner} {port} {check} {edge} against {clock}: {where}")
            continue
        view = table.value(operating_point(entry))
        routed = float(entry["value_ps"])
        difference = view - routed
        tolerance = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(view))
        results.append((group, key, view, routed, difference, ""))
        if abs(difference) > tolerance and group not in OUTSIDE_VERDICT:
            failures.append(f"{corner} {port} {check} {edge} against {clock}: view {view:.2f}, "
                            f"routed {routed:.2f}, difference {difference:+.2f} over {tolerance:.2f}")

    routed_ports = {key[0] for key in figures}
    for port in sorted(routed_ports - view_ports):
        failures.append(f"{corner} {port}: not a pin of the view")
    return results, failures, view_ports


def summary_lines(corner, results, view_ports):
    by_group = defaultdict(list)
    for result in results:
        by_group[result[0]].append(result)
    port_count = defaultdict(int)
    for port in view_ports:
        port_count[group_of(port)] += 1

    lines = []
    for group in [name for name, _ in GROUPS] + ["other"]:
        entries = by_group.get(group, [])
        if not entries and not port_count[group]:
            continue
        compared = [entry for entry in entries if entry[4] is not None]
        worst = {}
        for check in CHECKS:
            values = [abs(entry[4]) for entry in compared if entry[1][2] == check]
            worst[check] = f"{max(values):7.2f}" if values else f"{'-':>7}"
        largest = max(compared, key=lambda entry: abs(entry[4]), default=None)
        where = "-"
        if largest is not None:
            port, clock, check, edge = largest[1]
            where = f"{largest[4]:+.2f} at {port} {check} {edge}"
        unmatched = len(entries) - len(compared)
        note = " (not in verdict)" if group in OUTSIDE_VERDICT else ""
        lines.append(f"{corner:<8} {group:<11} {port_count[group]:>5} {len(compared):>5} {unmatched:>8} "
                     f"{worst['setup']} {worst['hold']} {worst['late']} {worst['early']}   {where}{note}")
    return lines


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the block's Liberty views with its routed port timing.")
    parser.add_argument("--cell", default="egress_sched")
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "LIB", "ROUTED"), required=True,
                        help="corner name, its Liberty view and the routed figures of the block")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = [
        f"Liberty views of {arguments.cell} against the routed block, in ps",
        "",
        "Each input arc is the setup or hold constraint against its clock, each",
        "output arc the clock-to-output delay, late and early, all counted from",
        "the edge at the block's clock port without clock uncertainty. Inputs",
        "are timed with the SDC's derates, which the view's constraints carry,",
        "and outputs without them, which the chip top applies to the view's",
        "delays. The view is read at the slew and load of the routed session.",
        f"A difference passes within the larger of {TOLERANCE_PS:.1f} ps and "
        f"{TOLERANCE_SHARE * 100:.0f}% of the view's arc.",
        "",
    ]
    for name, lib_path, routed_path in arguments.corner:
        lines.append(f"{name:<8} view {lib_path}, routed figures {routed_path}")
    lines.append("")
    lines.append(f"{'corner':<8} {'group':<11} {'ports':>5} {'arcs':>5} {'unpaired':>8} "
                 f"{'setup':>7} {'hold':>7} {'late':>7} {'early':>7}   largest difference (view - routed)")

    all_failures = []
    outside = []
    status = 0
    for name, lib_path, routed_path in arguments.corner:
        try:
            results, failures, view_ports = compare(name, lib_path, routed_path, arguments.cell)
        except (OSError, ValueError, KeyError, IndexError) as error:
            all_failures.append(f"{name}: {error}")
            continue
        lines.extend(summary_lines(name, results, view_ports))
        all_failures.extend(failures)
        for group, key, view, routed, difference, where in results:
            if group in OUTSIDE_VERDICT:
                port, clock, check, edge = key
                text = where or f"view {view:.2f}, routed {routed:.2f}"
                outside.append(f"{name:<8} {port:<11} {check:<6} {edge:<5} {clock:<9} {text}")

    if outside:
        lines += ["", "Reset arcs, outside the verdict", ""] + outside
    if all_failures:
        lines += ["", "Failures", ""] + all_failures
        verdict = f"FAIL, {len(all_failures)} arcs"
        status = 1
    else:
        verdict = "PASS"
    lines += ["", f"liberty check: {verdict}"]

    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")

    # The terminal gets the table, a few failures and the verdict
    ends = [n for n, line in enumerate(lines) if line.startswith("Reset arcs") or line == "Failures"]
    shown = lines[:ends[0] if ends else -2]
    if all_failures:
        shown += ["Failures, first of them", ""] + all_failures[:8]
        if len(all_failures) > 8:
            shown.append(f"... {len(all_failures) - 8} more in {arguments.out}")
        shown.append("")
    shown.append(lines[-1])
    print("\n".join(shown))
    return status


if __name__ == "__main__":
    sys.exit(main())
