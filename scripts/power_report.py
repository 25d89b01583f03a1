#!/usr/bin/env python3
"""Power of srp by cell class and by unit, from sign-off's instance power table."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]

# The table rounds every figure to single precision, so a row's total is off
# the sum of its parts by up to about 1.2e-7 of its size (run 16). Rows are
# held to 1e-6 and the class sums to the table total to 1e-9.
ROW_TOLERANCE = 1e-6
SUM_TOLERANCE = 1e-9
NUMBER = re.compile(r"[+-]?(\d+(\.\d*)?|\.\d+)([eE][+-]?\d+)?")

CLASSES = ["macros", "clock buffers", "delay and dummy cells", "clock gates", "flip-flops",
           "data buffers", "logic", "tie cells", "fill and taps"]
SHORT_NAMES = ["macros", "clock", "delay", "gates", "flops", "buffers", "logic", "ties", "fill"]
BUFFER_GROUPS = ["placement repair", "hold", "ports", "other"]

# Cells by library cell
MACRO_CELL = re.compile(r"RM_IHPSG13_")
FILL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)")
TIE_CELL = re.compile(r"sg13g2_tie(hi|lo)$")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_")
FLOP_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
BUFFER_CELL = re.compile(r"sg13g2_(buf_|dlygate)")
INVERTER_CELL = re.compile(r"sg13g2_inv_")

# Clock cells by instance name: the tree builder's buffers, the clock scripts'
# own buffers and trims, the ECO's register buffers, the port buffers on the
# three clock pins and the two clock muxes. A copy that splits a clock net
# starts with its source's name, so it falls in the same class.
CLOCK_NAME = re.compile(r"clkbuf_|sram_clock_buf_|sram_trim_buf_|ring_trim_buf_|register_root_delay_buf_"
                        r"|clock_root_buf_|clock_mux_buf_|early_leaf_buf_|hung_register_buf_|eco_\d+_slow_register_buf_"
                        r"|clk_(core|ring|scan)_port_buffer|u_clock_mux_(core|ring)\.")
DELAY_NAME = re.compile(r"delaybuf_|clkload\d")
CLOCK_WORD = re.compile(r"clk|clock", re.IGNORECASE)
BUFFER_GROUP_NAMES = [("placement repair", re.compile(r"place\d")), ("hold", re.compile(r"hold\d")),
                      ("ports", re.compile(r"(input|output)\d"))]

# Units by instance name
SYNTHESIS_NAME = re.compile(r"_\d+_$")
NET_UNIT = re.compile(r"(?:^|(?<=_))[ug]_\w*(?:\[\d+\])?\.")
FLOW_UNIT = "flow-inserted"
SYNTHESIS_UNIT = "synthesis, flat"
BLOCK_TREE = "block clock nets"


def shown(path):
    """A path from the repository's root where it lies below it."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


class ReportError(Exception):
    pass


def unit_of(name):
    """The design instance that holds a cell, down through generate scopes (g_bank[3].u_bank)."""
    parts = name.split(".")
    if len(parts) > 1 and parts[0].startswith(("u_", "g_")):
        depth = 0
        while depth < len(parts) - 2 and parts[depth].startswith("g_"):
            depth += 1
        return ".".join(parts[:depth + 1])
    if SYNTHESIS_NAME.match(name):
        return SYNTHESIS_UNIT
    return FLOW_UNIT


def classify(name, cell):
    """Class of one cell, with its group when it is a data buffer."""
    if MACRO_CELL.match(cell):
        return "macros", None
    if not cell.startswith("sg13g2_"):
        raise ReportError(f"{name} is a {cell}, from neither the standard-cell nor the SRAM library")
    if FILL_CELL.match(cell):
        return "fill and taps", None
    if TIE_CELL.match(cell):
        return "tie cells", None
    if GATE_CELL.match(cell):
        return "clock gates", None
    if FLOP_CELL.match(cell):
        return "flip-flops", None
    if CLOCK_NAME.match(name):
        return "clock buffers", None
    if DELAY_NAME.match(name):
        return "delay and dummy cells", None

    # A new clock cell must not pass quietly as data or logic
    if CLOCK_WORD.search(name):
        raise ReportError(f"{name} ({cell}) has a clock name that fits no clock class")

    # Synthesis uses inverters as logic, so only the flow's own count as buffers
    synthesized = unit_of(name) != FLOW_UNIT
    if BUFFER_CELL.match(cell) or (INVERTER_CELL.match(cell) and not synthesized):
        for group, pattern in BUFFER_GROUP_NAMES:
            if pattern.match(name):
                return "data buffers", group
        return "data buffers", "other"
    return "logic", None


def read_table(path):
    """Rows of (instance, cell, internal, switching, leakage, total) in watts."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"missing table {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    header = lines[0].split("\t")
    if header != COLUMNS:
        raise ReportError(f"{path}: header is '{' '.join(header)}', expected '{' '.join(COLUMNS)}'")
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ReportError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
        name, cell = fields[:2]
        if not name or not cell:
            raise ReportError(f"{path} line {number}: empty instance or cell name")
        if name in seen:
            raise ReportError(f"{path} line {number}: instance {name} is listed twice")
        seen.add(name)
        values = []
        for column, text in zip(COLUMNS[2:], fields[2:]):
            if not NUMBER.fullmatch(text):
                raise ReportError(f"{path} line {number}: {column} of {name} is '{text}', not a number")
            values.append(float(text))
        internal, switching, leakage, total = values
        if not all(math.isfinite(value) for value in values):
            raise ReportError(f"{path} line {number}: {name} has a value out of range")

        # Internal power can be negative in the Liberty tables, so it and the
        # total are not checked for sign
        for column, value in (("switching", switching), ("leakage", leakage)):
            if value < 0:
                raise ReportError(f"{path} line {number}: {name} has negative {column} power, {value:.6e} W")
        scale = abs(internal) + switching + leakage
        if abs(internal + switching + leakage - total) > ROW_TOLERANCE * scale:
            raise ReportError(f"{path} line {number}: total of {name} is {total:.6e} W, its parts add up to "
                              f"{internal + switching + leakage:.6e} W")
        rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise ReportError(f"{path} has a header and no rows")
    return rows


def summarize(path, rows):
    """Class, buffer group, unit and clock net unit sums, checked against the table."""
    classes = defaultdict(lambda: [[] for _ in PARTS])
    counts = defaultdict(int)
    groups = defaultdict(list)
    group_counts = defaultdict(int)
    units = defaultdict(lambda: defaultdict(list))
    unit_counts = defaultdict(int)
    clock_nets = defaultdict(list)
    negative = defaultdict(list)
    for name, cell, *values in rows:
        try:
            kind, group = classify(name, cell)
        except ReportError as error:
            raise ReportError(f"{path}: {error}")
        for index, value in enumerate(values):
            classes[kind][index].append(value)
        counts[kind] += 1
        if group:
            groups[group].append(values[3])
            group_counts[group] += 1
        unit = unit_of(name)
        units[unit][kind].append(values[3])
        unit_counts[unit] += 1
        if kind == "clock buffers":
            if unit == FLOW_UNIT:
                match = NET_UNIT.search(name)
                unit = unit_of(name[match.start():]) if match else BLOCK_TREE
            clock_nets[unit].append(values[3])
        if values[0] < 0:
            negative[cell].append(values[0])

    table = [math.fsum(row[2 + index] for row in rows) for index in range(len(PARTS))]
    sums = {kind: [math.fsum(part) for part in classes[kind]] for kind in CLASSES}
    if sum(counts.values()) != len(rows):
        raise ReportError(f"{sum(counts.values())} cells classified of {len(rows)}")
    checks = [(f"{part} power of the classes", math.fsum(sums[kind][index] for kind in CLASSES), table[index])
              for index, part in enumerate(PARTS)]
    unit_totals = [value for by_class in units.values() for values in by_class.values() for value in values]
    checks.append(("total power of the units", math.fsum(unit_totals), table[3]))
    for label, value, expected in checks:
        if abs(value - expected) > SUM_TOLERANCE * abs(expected):
            raise ReportError(f"{label} is {value:.9e} W, the table's is {expected:.9e} W")
    return {
        "rows": len(rows),
        "table": table,
        "classes": sums,
        "counts": dict(counts),
        "groups": {group: math.fsum(groups[group]) for group in BUFFER_GROUPS},
        "group_counts": dict(group_counts),
        "units": {unit: {kind: math.fsum(values) for kind, values in by_class.items()}
                  for unit, by_class in units.items()},
        "unit_counts": dict(unit_counts),
        "clock_nets": {unit: (len(values), math.fsum(values)) for unit, values in clock_nets.items()},
        "negative": {cell: (len(values), math.fsum(values)) for cell, values in negative.items()},
    }


def unit_order(summary):
    """Design units by power, then the flow's cells and the flat synthesis cells."""
    units = summary["units"]
    design = sorted((unit for unit in units if unit not in (FLOW_UNIT, SYNTHESIS_UNIT)),
                    key=lambda unit: -sum(units[unit].values()))
    return design + [unit for unit in (FLOW_UNIT, SYNTHESIS_UNIT) if unit in units]


def class_table(summary):
    total = summary["table"][3]
    lines = [f"{'class':<24} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} "
             f"{'share':>6}"]
    for kind in CLASSES:
        values = summary["classes"][kind]
        share = 100 * values[3] / total if total else 0.0
        lines.append(f"{kind:<24} {summary['counts'].get(kind, 0):>9} "
                     + " ".join(f"{value * 1e3:>9.4f}" for value in values) + f" {share:>5.1f}%")
        if kind == "data buffers":
            for group in BUFFER_GROUPS:
                value = summary["groups"][group]
                share = 100 * value / total if total else 0.0
                lines.append(f"  {group:<22} {summary['group_counts'].get(group, 0):>9} {'':>9} {'':>9} {'':>9} "
                             f"{value * 1e3:>9.4f} {share:>5.1f}%")
    lines.append(f"{'total':<24} {summary['rows']:>9} "
                 + " ".join(f"{value * 1e3:>9.4f}" for value in summary["table"]) + f" {100.0:>5.1f}%")
    return lines


def unit_table(summary):
    width = max(len(unit) for unit in summary["units"]) + 1
    lines = [f"{'unit':<{width}} {'instances':>9} " + " ".join(f"{name:>8}" for name in SHORT_NAMES)
             + f" {'total':>8}"]
    for unit in unit_order(summary):
        by_class = summary["units"][unit]
        lines.append(f"{unit:<{width}} {summary['unit_counts'][unit]:>9} "
                     + " ".join(f"{by_class.get(kind, 0.0) * 1e3:>8.3f}" for kind in CLASSES)
                     + f" {math.fsum(by_class.values()) * 1e3:>8.3f}")
    lines.append(f"{'total':<{width}} {summary['rows']:>9} "
                 + " ".join(f"{summary['classes'][kind][3] * 1e3:>8.3f}" for kind in CLASSES)
                 + f" {summary['table'][3] * 1e3:>8.3f}")
    return lines


def clock_net_table(summary):
    nets = summary["clock_nets"]
    if not nets:
        return ["no clock buffers in the table"]
    width = max(len(unit) for unit in nets) + 1
    lines = [f"{'clock nets in':<{width}} {'buffers':>8} {'total':>8}"]
    for unit in sorted(nets, key=lambda unit: -nets[unit][1]):
        count, value = nets[unit]
        lines.append(f"{unit:<{width}} {count:>8} {value * 1e3:>8.3f}")
    return lines


def change_rows(heading, labels, before, after):
    width = max(len(label) for label in labels + [heading]) + 1
    lines = [f"{heading:<{width}} {'before':>9} {'after':>9} {'before mW':>10} {'after mW':>10} {'change mW':>10} "
             f"{'change':>8}"]
    for label in labels:
        count_before, value_before = before.get(label, (0, 0.0))
        count_after, value_after = after.get(label, (0, 0.0))
        change = value_after - value_before
        if value_before:
            percent = f"{100 * change / value_before:>+7.1f}%"
        else:
            percent = f"{'new' if value_after else '':>8}"
        lines.append(f"{label:<{width}} {count_before:>9} {count_after:>9} {value_before * 1e3:>10.3f} "
                     f"{value_after * 1e3:>10.3f} {change * 1e3:>+10.3f} {percent}")
    return lines


# A summary keeps a table's sums by class, buffer group and unit, so that a
# level can be compared with another level's release without its table
SUMMARY_KEYS = ["rows", "table", "classes", "counts", "groups", "group_counts", "units", "unit_counts"]


def write_summary(path, summary, source):
    content = {"generator": f"scripts/{Path(__file__).name} --write-summary", "source": source}
    content.update({key: summary[key] for key in SUMMARY_KEYS})
    Path(path).write_text(json.dumps(content, indent=1, sort_keys=True) + "\n")


def read_summary(path):
    try:
        content = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not a summary: {error}")
    missing = [key for key in SUMMARY_KEYS if key not in content]
    if missing:
        raise ReportError(f"{path} is not a summary: no {', '.join(missing)}")
    if sorted(content["classes"]) != sorted(CLASSES) or len(content["table"]) != len(PARTS):
        raise ReportError(f"{path} is not a summary: its classes or parts differ from this script's")
    total = math.fsum(sum(by_class.values()) for by_class in content["units"].values())
    if abs(total - content["table"][3]) > 1e-6 * abs(content["table"][3]):
        raise ReportError(f"{path}: the units add up to {total:.9e} W, the total is {content['table'][3]:.9e} W")
    return content


def comparison(before, after):
    def by_class(summary):
        rows = {}
        for kind in CLASSES:
            rows[kind] = (summary["counts"].get(kind, 0), summary["classes"][kind][3])
            if kind == "data buffers":
                for group in BUFFER_GROUPS:
                    rows[f"  {group}"] = (summary["group_counts"].get(group, 0), summary["groups"][group])
        rows["total"] = (summary["rows"], summary["table"][3])
        return rows

    def by_unit(summary):
        rows = {unit: (summary["unit_counts"][unit], math.fsum(values.values()))
                for unit, values in summary["units"].items()}
        rows["total"] = (summary["rows"], summary["table"][3])
        return rows

    class_labels = list(by_class(after))
    units = unit_order(after) + [unit for unit in unit_order(before) if unit not in after["units"]]
    lines = ["By class, instances and total power", ""]
    lines += change_rows("class", class_labels, by_class(before), by_class(after))
    lines += ["", "By unit, instances and total power", ""]
    lines += change_rows("unit", units + ["total"], by_unit(before), by_unit(after))
    return lines


def report(args):
    if args.limit_mw is not None and not (math.isfinite(args.limit_mw) and args.limit_mw > 0):
        raise ReportError(f"the limit of {args.limit_mw} mW is not a positive number")
    rows = read_table(args.table)
    summary = summarize(args.table, rows)
    lines = ["Power of srp by cell class and unit", "",
             f"Generated by scripts/{Path(__file__).name}; do not edit.",
             f"Table: {shown(args.table)}, {summary['rows']} instances",
             "Power in mW, as sign-off's power step wrote it (typical corner, workload activity)", ""]
    lines += class_table(summary)
    lines += ["",
              "Clock buffers are the buffers of the tree builder, of the clock scripts and of the ECO, the port",
              "buffers on the three clock pins and the two clock muxes. Data buffers are the buffers and delay",
              "gates outside the clock classes and the inverters that the flow inserted. Fill and taps are the",
              "fill, decap and antenna cells, since the kit has no tap cell."]
    for cell, (count, value) in sorted(summary["negative"].items()):
        lines.append(f"{count} {cell} have negative internal power, {value * 1e9:.3f} nW in all.")

    lines += ["", "By unit (total power in mW by class)", ""]
    lines += unit_table(summary)
    lines += ["",
              "Synthesis flattens the logic and names it _N_, so its unit cannot be told from the name and it",
              f"is listed as '{SYNTHESIS_UNIT}'. Flip-flops, clock gates and tie cells keep their units' names.",
              f"'{FLOW_UNIT}' holds every cell named outside a design instance."]

    lines += ["", "Clock buffers by the unit of the clock net that they drive", ""]
    lines += clock_net_table(summary)

    if args.write_summary:
        write_summary(args.write_summary, summary, shown(args.table))
    if args.before:
        if args.before.endswith(".json"):
            before = read_summary(args.before)
            lines += ["", f"Against the summary {shown(args.before)} (of {before.get('source', 'an unnamed table')})", ""]
        else:
            before = summarize(args.before, read_table(args.before))
            lines += ["", f"Against the table {shown(args.before)}", ""]
        lines += comparison(before, summary)

    misses = []
    total = summary["table"][3] * 1e3
    lines.append("")
    if args.limit_mw is None:
        lines.append(f"Total {total:.3f} mW, no limit given")
    else:
        lines.append(f"Total {total:.3f} mW, limit {args.limit_mw:.3f} mW")
        if total > args.limit_mw:
            misses.append(f"total power {total:.3f} mW is over the limit of {args.limit_mw:.3f} mW")
    return lines, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="instance power table (TSV) of sign-off's power step")
    parser.add_argument("--before", help="an earlier table, or a summary (.json), to compare against")
    parser.add_argument("--write-summary", help="write the table's sums by class and unit here (.json)")
    parser.add_argument("--report", help="write the report here as well")
    parser.add_argument("--limit-mw", type=float, help="fail when the total power is over this, in mW")
    args = parser.parse_args()

    try:
        lines, misses = report(args)
        lines += [f"MISS {miss}" for miss in misses]
        passed = not misses
    except (ReportError, OSError, UnicodeDecodeError) as error:
        lines = [f"FAIL: {error}"]
        passed = False
    lines.append("power-report: PASS" if passed else "power-report: FAIL")

    if args.report:
        output = Path(args.report)
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
