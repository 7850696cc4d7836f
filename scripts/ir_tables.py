# =============================================================================
# ir_tables.py  Readers for the sign-off's IR output and layouts
# =============================================================================

import csv
import json
import math
import re
from collections import namedtuple

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

Pin = namedtuple("Pin", "instance x y volts")
Analysis = namedtuple("Analysis", "level name power_mw corner verdict inputs")
Component = namedtuple("Component", "master x y orient")
Layout = namedtuple("Layout", "die row_height components")


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# IR output
# -----------------------------------------------------------------------------
def read_pins(path):
    try:
        file = open(path, newline="")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header is None:
            raise TableError(f"{path} is empty")
        if header != VOLTAGE_COLUMNS:
            raise TableError(f"{path}: header {header} is not {','.join(VOLTAGE_COLUMNS)}")
        pins = []
        for fields in reader:
            try:
                if len(fields) != len(VOLTAGE_COLUMNS) or not fields[0]:
                    raise ValueError
                pin = Pin(fields[0], float(fields[3]), float(fields[4]), float(fields[5]))
                if not all(math.isfinite(value) for value in pin[1:]):
                    raise ValueError
            except ValueError:
                raise TableError(f"{path}, line {reader.line_num}: unreadable row {','.join(fields)}")
            pins.append(pin)
    if not pins:
        raise TableError(f"{path} holds no pin voltages")
    return pins


def read_supply(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s+V\s*$", text, re.M)
    if not match:
        raise TableError(f"{path} gives no supply voltage")
    return float(match.group(1))


# -----------------------------------------------------------------------------
# Sign-off report
# -----------------------------------------------------------------------------
# The IR check spreads the power check's instance powers over the grid, so the
# analysis stands at the corner that the power check names.
def read_analysis(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise TableError(f"cannot read {path}: {error}")

    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or not power > 0:
        raise TableError(f"{path} has no power_mw figure")

    power_check = report.get("checks", {}).get("power", {})
    texts = [item.get("text", "") for item in power_check.get("items", []) if item.get("name") == "total"]
    match = re.search(r"\bcorner (\w+)", texts[0]) if texts else None
    if not match:
        raise TableError(f"{path} names no corner in its power check")

    # The level is the design's top, which each configuration of a level
    # shares (sched_tile, sched_tile_1300); the name is the configuration's
    return Analysis(report.get("top", ""), report.get("name", ""), float(power), match.group(1),
                    report.get("verdict", ""), report.get("inputs", {}))


# -----------------------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------------------
def read_layout(path):
    try:
        file = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")

    units, die, declared = None, None, None
    row_origins = set()
    components = {}
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "ROW":
                row_origins.add(float(words[4]))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                read_components(file, components, path)
                break

    if units is None or die is None or declared is None:
        raise TableError(f"{path} lacks its UNITS, DIEAREA or COMPONENTS")
    if len(components) != declared:
        raise TableError(f"{path}: read {len(components)} of the {declared} components it declares")
    steps = sorted({round(upper - lower) for lower, upper in zip(sorted(row_origins), sorted(row_origins)[1:])})
    if not steps:
        raise TableError(f"{path} has too few rows to give their height")

    die = tuple(value / units for value in die)
    scaled = {name: Component(part.master, part.x / units, part.y / units, part.orient)
              for name, part in components.items()}
    return Layout(die, steps[0] / units, scaled)


# A component may run over several lines, up to its semicolon
def read_components(file, components, path):
    words = []
    for line in file:
        if line.startswith("END COMPONENTS"):
            if words:
                raise TableError(f"{path}: unterminated component {' '.join(words[:2])}")
            return
        words.extend(line.split())
        if ";" not in words:
            continue
        if words[0] != "-" or words[-1] != ";" or words.count(";") != 1:
            raise TableError(f"{path}: unreadable component {' '.join(words)}")
        x, y, orient = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
        components[words[1]] = Component(words[2], x, y, orient)
        words = []
    raise TableError(f"{path} ends inside its COMPONENTS")


def read_macro_sizes(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    sizes = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise TableError(f"{path} holds no macro with a size")
    return sizes
