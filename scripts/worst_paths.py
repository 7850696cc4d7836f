#!/usr/bin/env python3
# =============================================================================
# worst_paths.py  Worst sign-off timing paths of one level
# =============================================================================

import argparse
import os
import re
import sys
from collections import Counter

# Setup at the slow corner, hold at the fast one
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))

# Sums are checked to within the rounding of the report's four decimals
TOLERANCE = 0.0003

WORDS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")

LINE        = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)(?:[v^] )?(.*?)\s*$")
PIN         = re.compile(r"^(\S+) \((.+)\)$")
POINT       = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
NOTE        = re.compile(r"^\s+\((.+)\)$")
EDGE        = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
CELL_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")

CLOCK_LINES = ("clock source latency", "clock network delay (ideal)", "clock network delay (propagated)")
LIMIT_LINES = ("max_delay", "min_delay")
CHECK_LINES = ("library setup time", "library hold time", "library recovery time", "library removal time")


# A value that rounds to zero is printed without a sign
def picoseconds(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


class ReportError(Exception):
    pass


class Path:
    def __init__(self, line_number):
        self.line_number = line_number
        self.startpoint = None
        self.start_note = None
        self.endpoint = None
        self.end_note = None
        self.group = None
        self.type = None
        self.launch = []
        self.capture = []
        self.arrival = None
        self.required = []
        self.slack = None


# -----------------------------------------------------------------------------
# Report reading
# -----------------------------------------------------------------------------
def split_line(text):
    match = LINE.match(text)
    if match is None:
        return None
    return [float(token) for token in match.group(1).split()], match.group(2)


def read_report(file_name):
    if not os.path.isfile(file_name):
        raise ReportError(f"{file_name}: report missing")
    with open(file_name) as handle:
        lines = handle.read().splitlines()

    paths = []
    path = None
    state = "outside"
    for number, text in enumerate(lines, 1):
        where = f"{file_name}:{number}"

        # Between paths
        if state == "outside":
            if not text.strip() or text.startswith(("[WARNING", "[INFO")) or text == "No paths found.":
                continue
            match = POINT.match(text)
            if NOTE.match(text) or (match and match.group(1) == "Endpoint"):
                raise ReportError(f"{where}: path without a startpoint")
            if match is None:
                raise ReportError(f"{where}: unparsed line outside a path: {text.strip()}")
            path = Path(number)
            path.startpoint, path.start_note = match.group(2), match.group(3)
            paths.append(path)
            state = "header"

        # Startpoint, endpoint, group and type
        elif state == "header":
            match = POINT.match(text)
            note = NOTE.match(text)
            if match and match.group(1) == "Endpoint" and path.endpoint is None:
                path.endpoint, path.end_note = match.group(2), match.group(3)
            elif note and path.endpoint is None and path.start_note is None:
                path.start_note = note.group(1)
            elif note and path.endpoint is not None and path.end_note is None:
                path.end_note = note.group(1)
            elif text.startswith("Path Group: "):
                path.group = text[len("Path Group: "):].strip()
            elif text.startswith("Path Type: "):
                path.type = text[len("Path Type: "):].strip()
            elif text.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"] or not text.strip():
                continue
            elif set(text.strip()) == {"-"}:
                if None in (path.endpoint, path.group, path.type):
                    raise ReportError(f"{where}: path at line {path.line_number} lacks its endpoint, group or type")
                state = "launch"
            else:
                raise ReportError(f"{where}: unparsed line in a path header: {text.strip()}")

        # Launch and capture paths
        elif state in ("launch", "capture"):
            if state == "capture" and not text.strip() and not path.capture:
                continue
            fields = split_line(text)
            if fields is None:
                raise ReportError(f"{where}: unparsed line in a path: {text.strip()}")
            numbers, description = fields
            if description == "data arrival time" and state == "launch":
                path.arrival = numbers[-1]
                state = "capture"
            elif description == "data required time" and state == "capture":
                path.required.append(numbers[-1])
                state = "summary"
            else:
                entry = (numbers, description, where)
                (path.launch if state == "launch" else path.capture).append(entry)

        # Required time and slack
        elif state == "summary":
            stripped = text.strip()
            fields = split_line(text)
            if set(stripped) == {"-"}:
                continue
            if fields and fields[1] == "data required time":
                path.required.append(fields[0][-1])
            elif fields and fields[1] == "data arrival time":
                continue
            elif fields and fields[1] in ("slack (MET)", "slack (VIOLATED)"):
                path.slack = fields[0][-1]
                state = "outside"
            else:
                raise ReportError(f"{where}: path {path.startpoint} at line {path.line_number} has no slack line")

    if state != "outside":
        raise ReportError(f"{file_name}: path {path.startpoint} at line {path.line_number} has no slack line")
    return paths


# -----------------------------------------------------------------------------
# Path figures
# -----------------------------------------------------------------------------
def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def launch_figures(path, where):
    start = None
    data_entries = []
    input_port = path.start_note is not None and path.start_note.startswith("input port")
    for index, (numbers, description, _) in enumerate(path.launch):
        pin = PIN.match(description)
        if input_port and description == "input external delay":
            start = numbers[-1] - numbers[-2]
            data_entries = path.launch[index + 1:]
            break
        if not input_port and pin and instance_of(pin.group(1)) == path.startpoint:
            start = numbers[-1]
            data_entries = path.launch[index + 1:]
            break
    if start is None:
        raise ReportError(f"{where}: no launch point of {path.startpoint}")

    pins = []
    for numbers, description, line in data_entries:
        pin = PIN.match(description)
        if pin is None:
            raise ReportError(f"{line}: unparsed line in a data path: {description}")
        pins.append(pin.groups())
    if not pins or instance_of(pins[-1][0]) != path.endpoint:
        raise ReportError(f"{where}: data path does not end on {path.endpoint}")

    cells = {instance_of(name) for name, cell in pins[:-1] if cell not in ("in", "out")}
    cells.discard(path.startpoint)
    return start, path.arrival - start, pins[-1][0], len(cells)


def capture_figures(path, where):
    capture = None
    limit = False
    output = False
    terms = {}
    for numbers, description, line in path.capture:
        pin = PIN.match(description)
        if EDGE.match(description) or description in CLOCK_LINES or description in LIMIT_LINES or (pin and len(numbers) >= 3):
            if terms:
                raise ReportError(f"{line}: clock line after the margins: {description}")
            capture = numbers[-1]
            limit = limit or description in LIMIT_LINES
            continue

        if description == "clock uncertainty":
            key = "uncertainty"
        elif description == "clock reconvergence pessimism":
            key = "pessimism"
        elif description in CHECK_LINES or description == "output external delay":
            key = "check"
            output = description == "output external delay"
        else:
            raise ReportError(f"{line}: unparsed line in a capture path: {description}")
        if key in terms:
            raise ReportError(f"{line}: second {key} term in one path")
        terms[key] = numbers[-2]

    if capture is None:
        raise ReportError(f"{where}: path {path.startpoint} has no capture clock")
    return capture, terms, limit, output


def figures(path, file_name, path_type):
    where = f"{file_name}:{path.line_number}"
    if path.type != path_type:
        raise ReportError(f"{where}: path type {path.type}, expected {path_type}")
    if path.arrival is None or not path.required:
        raise ReportError(f"{where}: path {path.startpoint} lacks its arrival or required time")

    launch, data, end_pin, cells = launch_figures(path, where)
    capture, terms, limit, output = capture_figures(path, where)
    uncertainty = terms.get("uncertainty", 0.0)
    pessimism = terms.get("pessimism", 0.0)
    check = terms.get("check")
    if check is None:
        raise ReportError(f"{where}: path {path.startpoint} has no setup or hold time")

    # The parts must give back the report's own required time and slack
    required = capture + uncertainty + pessimism + check
    slack = required - path.arrival if path_type == "max" else path.arrival - required
    if any(abs(value - required) > TOLERANCE for value in path.required):
        raise ReportError(f"{where}: capture parts sum to {required:.4f}, report requires {path.required[0]:.4f}")
    if abs(slack - path.slack) > TOLERANCE:
        raise ReportError(f"{where}: parts give slack {slack:.4f}, report has {path.slack:.4f}")

    sign = 1.0 if path_type == "max" else -1.0
    return {
        "start": path.startpoint,
        "end_pin": end_pin,
        "slack": path.slack * 1000.0,
        "launch": launch * 1000.0,
        "data": data * 1000.0,
        "capture": capture * 1000.0,
        "pessimism": sign * pessimism * 1000.0,
        "check": -sign * check * 1000.0,
        "cells": cells,
        "input": path.start_note.startswith("input port"),
        "output": output,
        "limit": limit,
    }


# -----------------------------------------------------------------------------
# Names and tables
# -----------------------------------------------------------------------------
def short_name(name):
    name = name.replace("\\", "")
    instance, slash, pin = name.rpartition("/")
    if not slash:
        return CELL_SUFFIX.sub("", name)
    return CELL_SUFFIX.sub("", instance) + "/" + pin


def short_names(names):
    shortened = {name: short_name(name) for name in names}
    shared = Counter(shortened.values())
    return {name: name.replace("\\", "") if shared[short] > 1 else short for name, short in shortened.items()}


def rst_table(header, rows, numeric):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def format_row(cells):
        parts = [cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(cells, widths, numeric)]
        return "  ".join(parts).rstrip()

    return [rule, format_row(header), rule] + [format_row(row) for row in rows] + [rule]


def sentence(level, mode, check, corner, rows):
    count = len(rows)
    count_text = WORDS[count] if count < len(WORDS) else str(count)
    noun = "path" if count == 1 else "paths"
    clauses = []
    if any(row["limit"] for row in rows):
        clauses.append("a path under a path delay limit takes the limit as its capture clock")
    if any(row["input"] for row in rows):
        clauses.append("the data path from an input port includes its input delay")
    if any(row["output"] for row in rows):
        term = "output delay" if check == "setup" else "negated minimum output delay"
        clauses.append(f"a path to an output port takes its {term} as {check} time")
    tail = ", where " + " and ".join(clauses) if clauses else ""
    return (f"The table below lists the {count_text} worst {check} {noun} of {level} in {mode} mode at {corner} "
            f"over all path groups, with times in ps{tail}.")


def mode_tables(level, mode, run, count):
    lines = []
    for check, corner, path_type in CHECKS:
        file_name = os.path.join(run, "timing", mode, corner, f"{check}.rpt")
        paths = read_report(file_name)
        if not paths:
            raise ReportError(f"{file_name}: no path")
        rows = sorted((figures(path, file_name, path_type) for path in paths), key=lambda row: row["slack"])[:count]

        names = short_names([row["start"] for row in rows] + [row["end_pin"] for row in rows])
        header = ["Startpoint", "Endpoint", "Slack (ps)", "Launch clock (ps)", "Data path (ps)",
                  "Capture clock (ps)", "CRPR (ps)", f"{check.capitalize()} time (ps)", "Cells on the data path"]
        table = [[names[row["start"]], names[row["end_pin"]]]
                 + [picoseconds(row[key]) for key in ("slack", "launch", "data", "capture", "pessimism", "check")]
                 + [str(row["cells"])] for row in rows]
        lines += [sentence(level, mode, check, corner, rows), ""]
        lines += rst_table(header, table, [False, False] + [True] * 7) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of one level from its sign-off timing reports.")
    parser.add_argument("--run", required=True, help="sign-off folder of one level, e.g. build/signoff/egress_sched")
    parser.add_argument("--level", help="level name for the text, the folder name by default")
    parser.add_argument("--count", type=int, default=5, help="paths in each table")
    parser.add_argument("--out", help="reStructuredText file, standard output by default")
    args = parser.parse_args()
    level = args.level or os.path.basename(os.path.normpath(args.run))

    try:
        if args.count < 1:
            raise ReportError(f"count {args.count} is below one")
        timing = os.path.join(args.run, "timing")
        if not os.path.isdir(timing):
            raise ReportError(f"{timing}: no timing folder")
        modes = sorted(name for name in os.listdir(timing) if os.path.isdir(os.path.join(timing, name)))
        if not modes:
            raise ReportError(f"{timing}: no mode folder")

        title = f"Worst timing paths of {level}"
        lines = [title, "=" * len(title), ""]
        for mode in modes:
            lines += mode_tables(level, mode, args.run, args.count)
    except ReportError as error:
        sys.exit(f"worst paths {level}: FAIL {error}")

    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"worst paths {level}: {len(modes)} modes, {args.out}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
