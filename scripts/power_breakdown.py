#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["macro", "combinational", "sequential", "clock"]
TOLERANCE_MW = 0.01

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLIP_FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
ENABLE_TYPE = re.compile(r"\$_(DFFE|SDFFE|SDFFCE|DFFSRE|ALDFFE)_")
ANY_TYPE = re.compile(r"\$_[A-Z]+_[A-Z0-9]*_?$")
TREE_CELL = re.compile(r"(^|/)(clkbuf_|clkload|delaybuf_)")
TREE_BUFFER = re.compile(r"(^|/)clkbuf_")
DUMMY_LOAD = re.compile(r"(^|/)clkload")
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")


def fail(message):
    print(f"FAIL power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def milliwatts(watts):
    return watts * 1e3


# INPUTS
def read_instances(path):
    if not path.is_file():
        fail(f"no instance table at {path}")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: column {', '.join(missing)} missing from the header {header}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            try:
                power = {column: float(fields[index[column]]) for column in COLUMNS[2:]}
            except ValueError:
                fail(f"{path} line {number}: a power field is not a number: {line.strip()!r}")
            # Liberty internal power may be negative on some arcs, so only finiteness is held.
            if not all(math.isfinite(value) for value in power.values()):
                fail(f"{path} line {number}: a power field is not finite")
            parts = power["internal_w"] + power["switching_w"] + power["leakage_w"]
            if abs(parts - power["total_w"]) > 1e-9 * max(1.0, power["total_w"]) + 1e-15:
                fail(f"{path} line {number}: internal, switching and leakage do not add up to total")
            rows.append({"instance": fields[index["instance"]], "cell": fields[index["cell"]], **power})
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_report(path):
    if not path.is_file():
        fail(f"no sign-off report at {path}")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path}: no power check with figures ({error})")
    for name in ["power_mw", "leakage_power_mw"] + [f"{name}_power_mw" for name in CLASSES]:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} missing from the power check")
    return report, power, figures


def read_macro_figures(path):
    if not path.is_file():
        fail(f"no limits file at {path}")
    try:
        macros = tomllib.loads(path.read_text())["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{path}: no [power] macro_mw ({error})")
    return {cell: float(value) for cell, value in macros.items()}


# CLASSES
# The tsv has no connectivity, so clock-network cells are told by name: the tree
# builder's buffers, dummy loads and delay buffers, the ICGs and the project's own
# clock cells. The scan clock balance chain and the clock multiplexers' select
# inverters carry no clock in func mode, the mode that power is signed off in. The
# tree builder names a buffer after its net, slash included.
def classify(row, macro_cells):
    leaf = row["instance"].rsplit("/", 1)[-1]
    if row["cell"] in macro_cells:
        return "macro"
    if not KIT_CELL.search(row["cell"]):
        fail(f"instance {row['instance']}: cell {row['cell']} is neither a kit cell nor a macro of the limits")
    if row["cell"].startswith("ICG") or TREE_CELL.search(row["instance"]):
        return "clock"
    if FLIP_FLOP.match(row["cell"]):
        return "sequential"
    if "clock" in row["instance"] and not leaf.startswith("scan_clock") and leaf != "u_select_inverter":
        return "clock"
    return "combinational"


def unit_of(row):
    if "/" in row["instance"] and row["instance"].startswith("u_"):
        return row["instance"].split("/", 1)[0]
    return "top level"


def clock_group(row):
    if row["cell"].startswith("ICG"):
        return "ICGs"
    if DUMMY_LOAD.search(row["instance"]):
        return "dummy loads (clkload)"
    if TREE_BUFFER.search(row["instance"]):
        return "clock buffers (clkbuf)"
    return "other clock cells (SRAM and lane leaves, multiplexers, delay buffers)"


# TABLES
def table(title, header, rows):
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [header] + rows:
        for position, field in enumerate(line):
            print(f"   {'*' if position == 0 else ' '} - {field}")
    print()


def number(value, places=3):
    return f"{value:,.{places}f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and clock sink group")
    parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", type=Path, help="the run's report.json (default: beside power/)")
    parser.add_argument("--limits", type=Path, default=Path("signoff/kawarau_dpd.limits.toml"))
    parser.add_argument("--run", default="", help="the run's name in the runs table, for example 'run 11 (846a997)'")
    parser.add_argument("--period-ns", type=float, default=1.0)
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    report_path = arguments.report or arguments.instances.parent.parent / "report.json"
    report, power_check, figures = read_report(report_path)
    macro_figures = read_macro_figures(arguments.limits)

    # RUN
    total_item = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), None)
    window = next((note for note in power_check.get("notes", []) if note.startswith("activity is counted")), None)
    if total_item is None or window is None:
        fail(f"{report_path}: the power check names no run or window")
    database = next((digest[:12] for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")), "unknown")
    source = "/".join(arguments.instances.resolve().parts[-3:])
    label = f"{arguments.run}: " if arguments.run else ""
    print(f"{label}{source} of sign-off {report.get('name')} (signoff {report.get('version')}, "
          f"verdict {report.get('verdict')}, database sha256 {database}), {total_item}; {window}.")
    print()

    # BY CLASS
    sums = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for row in rows:
        if PHYSICAL.match(row["cell"]):
            continue
        kind = classify(row, macro_figures)
        row["class"] = kind
        counts[kind] += 1
        for column in COLUMNS[2:]:
            sums[kind][column] += row[column]
    macros = [row for row in rows if row.get("class") == "macro"]
    fixed_mw = sum(macro_figures[row["cell"]] for row in macros)
    measured = {kind: milliwatts(sums[kind]["total_w"]) for kind in CLASSES}
    measured["macro"] += fixed_mw
    measured["leakage"] = milliwatts(sum(sums[kind]["leakage_w"] for kind in CLASSES))
    measured["total"] = sum(measured[kind] for kind in CLASSES)
    stated = {kind: figures[f"{kind}_power_mw"] for kind in CLASSES}
    stated["leakage"] = figures["leakage_power_mw"]
    stated["total"] = figures["power_mw"]
    lines = []
    for kind in CLASSES + ["leakage", "total"]:
        count = counts[kind] if kind in CLASSES else (sum(counts.values()) if kind == "total" else "")
        lines.append([kind, f"{count:,}" if count != "" else "", number(measured[kind]), number(stated[kind]),
                      f"{measured[kind] - stated[kind]:+.4f}"])
    liberty_mw = milliwatts(sums["macro"]["total_w"])
    lines.insert(1, ["macro, from the SRAMs' Liberty", f"{counts['macro']:,}", number(liberty_mw), "", ""])
    lines.insert(2, ["macro, fixed figures of the limits", f"{counts['macro']:,}", number(fixed_mw), "", ""])
    table("By class", ["Class", "Instances", "mW (this script)", "mW (report.json)", "Difference"], lines)
    print("Leakage is part of every class above and is not added again in the total.")
    print("Fill, decap and tap cells are left out of the counts; they draw no power here.")
    print()
    mismatches = [kind for kind in CLASSES + ["leakage", "total"] if abs(measured[kind] - stated[kind]) > TOLERANCE_MW]

    # SRAMS
    lines = []
    for row in sorted(macros, key=lambda row: row["instance"]):
        energy_pj = row["internal_w"] * arguments.period_ns * 1e-9 / 2.0 * 1e12
        lines.append([row["instance"], row["cell"], number(milliwatts(row["internal_w"])),
                      f"{energy_pj:.3f}", number(milliwatts(row["switching_w"])),
                      number(milliwatts(row["leakage_w"])), number(macro_figures[row["cell"]], 1)])
    table("SRAMs", ["Instance", "Cell", "Internal mW", f"pJ per edge at {arguments.period_ns:g} ns",
                    "Switching mW", "Leakage mW", "Fixed mW"], lines)

    # BY UNIT
    units = defaultdict(lambda: defaultdict(float))
    for row in rows:
        if "class" not in row:
            continue
        unit = units[unit_of(row)]
        unit["cells"] += 1
        unit["mw"] += milliwatts(row["total_w"])
        unit["icgs"] += row["cell"].startswith("ICG")
        if row["class"] == "sequential":
            unit["flops"] += 1
            unit["flop_mw"] += milliwatts(row["total_w"])
            if ENABLE_TYPE.search(row["instance"]):
                unit["enable"] += 1
                unit["enable_mw"] += milliwatts(row["total_w"])
            unit["untyped"] += not ANY_TYPE.search(row["instance"])
    lines = []
    for name in sorted(units, key=lambda name: -units[name]["mw"]):
        unit = units[name]
        ungated = f"{int(unit['enable']):,}" if unit["icgs"] == 0 else "unknown"
        lines.append([name, f"{int(unit['cells']):,}", number(unit["mw"]), f"{int(unit['flops']):,}",
                      number(unit["flop_mw"]), f"{int(unit['enable']):,}", number(unit["enable_mw"]), ungated,
                      f"{int(unit['icgs'])}", f"{int(unit['untyped'])}"])
    lines.append(["SRAM fixed figures", "", number(fixed_mw), "", "", "", "", "", "", ""])
    table("By unit", ["Unit", "Cells", "mW", "Flip-flops", "Flip-flop mW", "Enable flip-flops",
                      "Enable flip-flop mW", "Enable, not gated", "ICGs", "Type not in name"], lines)
    print("A flip-flop is an enable flip-flop when synthesis named it after an enable type")
    print("($_DFFE_, $_SDFFE_, $_SDFFCE_, $_DFFSRE_, $_ALDFFE_); the multiplexer that holds it")
    print("is part of the combinational class. The tsv has no connectivity, so it cannot tell")
    print("which clock a flip-flop takes. An enable flip-flop counts as not gated when its unit")
    print("holds no ICG, which assumes that every gate sits in the unit whose registers it clocks.")
    print("In a unit with an ICG the split is unknown.")
    print()

    # CLOCK SINKS
    sram_pins = "SRAM clock pins (internal power of the macros)"
    groups = defaultdict(lambda: defaultdict(float))
    for row in macros:
        groups[sram_pins]["count"] += 1
        groups[sram_pins]["mw"] += milliwatts(row["internal_w"])
    for row in rows:
        kind = row.get("class")
        if kind == "sequential":
            group = groups[f"flip-flops, {unit_of(row)}"]
        elif kind == "clock":
            group = groups[clock_group(row)]
            group["clock"] = 1
            group["unswitched"] += row["internal_w"] > 0.0 and row["switching_w"] == 0.0
            group["idle"] += row["total_w"] == row["leakage_w"]
        elif kind is not None and HOLD_BUFFER.search(row["instance"]):
            group = groups["hold buffers"]
        else:
            continue
        group["count"] += 1
        group["mw"] += milliwatts(row["total_w"])
    flip_flops = sorted((name for name in groups if name.startswith("flip-flops")), key=lambda name: -groups[name]["mw"])
    order = [sram_pins] + flip_flops + ["clock buffers (clkbuf)", "dummy loads (clkload)",
                                        "other clock cells (SRAM and lane leaves, multiplexers, delay buffers)",
                                        "ICGs", "hold buffers"]
    lines = []
    for name in order:
        group = groups[name]
        flags = [f"{int(group['unswitched']):,}", f"{int(group['idle']):,}"] if group["clock"] else ["", ""]
        lines.append([name, f"{int(group['count']):,}", number(group["mw"])] + flags)
    table("By clock sink group", ["Group", "Instances", "mW", "Internal, no switching power", "Leakage only"], lines)
    print("Flip-flop power is the whole cell's, data pins included. A clock buffer or")
    print("inverter with internal power and no switching power drives no load; an ICG")
    print("with the same stayed closed. A clock cell with leakage only never toggled.")
    print()

    if mismatches:
        fail(f"the classes {', '.join(mismatches)} differ from {report_path} by more than {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
