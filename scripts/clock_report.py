#!/usr/bin/env python3
"""Insertion delay, skew, skew schedule and clock-tree slew of srp, judged from clock_tree.tcl's tables."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path
from statistics import mean

INSERTION_LIMIT = 3.0
SKEW_LIMIT = 0.6
OFFSET_LIMIT = 1.5

# The SRAM group's offset is the level's (SRP_SRAM_OFFSET): -1.25 ns for srp, -1.15 ns for srp256
if "SRP_SRAM_OFFSET" not in os.environ:
    sys.exit("clock_report: SRP_SRAM_OFFSET is not set")
SRAM_OFFSET = float(os.environ["SRP_SRAM_OFFSET"])

# Scheduled groups at the slow corner, each against the mean arrival of the
# clk_core registers in its own mode
SCHEDULE = [
    {
        "group": "sram_early",
        "mode": "func",
        "pins": "macro clock pins (A_CLK, B_CLK)",
        "kind": "macro",
        "count": 20,
        "planned": SRAM_OFFSET,
        "tolerance": 0.15,
        "per_pin": False,
        "reason": f"gives the SRAM read path {-SRAM_OFFSET:g} ns and pays for part of the macros' input hold (A_DIN, B_ADDR)",
    },
    {
        "group": "macro_drivers",
        "mode": "func",
        "pins": "registers that drive macro inputs",
        "kind": "driver",
        "count": None,
        "planned": 0.0,
        "tolerance": 0.1,
        "per_pin": True,
        "reason": "keeps the macro input hold margin of the sram_early offset",
        "judged_by": "macro-hold",
    },
    {
        "group": "ring_shift",
        "mode": "shift",
        "pins": "clk_ring registers under clk_scan",
        "kind": "ring",
        "count": None,
        "planned": 0.0,
        "tolerance": 0.15,
        "per_pin": False,
        "reason": "both trees carry clk_scan in shift mode, so the clk_ring root is delayed to the clk_core mean",
    },
]

# Both levels' SRAM masters are read; a level uses one or both
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
LIBRARIES = {
    "slow": [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             *(KIT / f"sg13g2_sram/lib/{sram}_slow_1p08V_125C.lib" for sram in SRAMS)],
    "fast": [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
             *(KIT / f"sg13g2_sram/lib/{sram}_fast_1p32V_m55C.lib" for sram in SRAMS)],
    "typ": [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            *(KIT / f"sg13g2_sram/lib/{sram}_typ_1p20V_25C.lib" for sram in SRAMS)],
}


def shown(path):
    """A path as the schedule names it: from the repository's root where it lies below it."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


class ReportError(Exception):
    pass


def clock_path_limit(sdc_files):
    """The smallest set_max_transition -clock_path value in a mode's SDC, or None."""
    limits = []
    for path in sdc_files:
        text = Path(path).read_text()
        text = re.sub(r"\\\n", " ", text)
        for line in text.splitlines():
            if line.lstrip().startswith("#"):
                continue
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            words = line.replace("[", " [ ").split()
            numbers = [word for word in words[words.index("set_max_transition") + 1:]
                       if re.fullmatch(r"\d+(\.\d*)?|\.\d+", word)]
            if len(numbers) != 1:
                raise ReportError(f"{path}: cannot read the limit in '{line.strip()}'")
            limits.append(float(numbers[0]))
    return min(limits) if limits else None


def measure(args, modes, limits, build):
    table = []
    for mode, sdc_files in modes.items():
        corners = ["slow"] + (["fast", "typ"] if limits[mode] is not None else [])
        for corner in corners:
            for library in LIBRARIES[corner]:
                if not library.is_file():
                    raise ReportError(f"missing Liberty {library}")
            output = build / f"{mode}_{corner}.txt"
            if output.exists():
                output.unlink()
            environment = dict(os.environ,
                               CLOCK_DB=args.db, CLOCK_SDC=" ".join(sdc_files), CLOCK_MODE=mode,
                               CLOCK_CORNER=corner, CLOCK_LIBS=" ".join(str(lib) for lib in LIBRARIES[corner]),
                               CLOCK_TABLE=str(output), CLOCK_PARASITICS=args.parasitics, CLOCK_RC=args.rc,
                               CLOCK_ARRIVALS="1" if corner == "slow" else "0",
                               CLOCK_SLEWS="1" if limits[mode] is not None else "0",
                               CLOCK_MACRO_PINS="A_CLK B_CLK")
            log = build / f"{mode}_{corner}.log"
            command = ["openroad", "-no_init", "-exit", "-threads", str(args.threads),
                       str(Path(__file__).resolve().parent / "clock_tree.tcl")]
            try:
                run = subprocess.run(command, env=environment, capture_output=True, text=True,
                                     timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise ReportError(f"openroad ran past {args.timeout} s on {mode} {corner}")
            log.write_text(run.stdout + run.stderr)
            if run.returncode != 0 or not output.is_file() or "clock table written" not in run.stdout:
                raise ReportError(f"openroad failed on {mode} {corner}, see {log}")
            table += output.read_text().splitlines()
        if limits[mode] is not None:
            table.append(f"limit {mode} {limits[mode]}")
    return table


def read_table(lines):
    arrivals = defaultdict(dict)
    drivers = defaultdict(set)
    slews = defaultdict(dict)
    limits = {}
    notes = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            notes.append(" ".join(words[1:]))
        elif words[0] == "arrival" and len(words) == 8:
            mode, corner, clock, kind, pin = words[1:6]
            pin = pin.replace("\\", "")
            arrivals[(mode, corner)][(kind, pin)] = (clock, float(words[6]), float(words[7]))
        elif words[0] == "driver" and len(words) == 3:
            drivers[words[1]].add(words[2].replace("\\", ""))
        elif words[0] == "slew" and len(words) == 5:
            slews[(words[1], words[2])][words[3].replace("\\", "")] = float(words[4])
        elif words[0] == "limit" and len(words) == 3:
            limits[words[1]] = float(words[2])
        else:
            raise ReportError(f"unparsed table line: {line}")
    return arrivals, drivers, slews, limits, notes


def judge(lines, modes):
    arrivals, drivers, slews, limits, notes = read_table(lines)
    misses = []
    report = []
    if "func" not in modes:
        raise ReportError("the schedule is judged in func, which was not given")
    for mode in modes:
        if not arrivals.get((mode, "slow")):
            raise ReportError(f"no arrivals for {mode} at the slow corner")

    def middle(row):
        return (row[1] + row[2]) / 2

    # Domains
    report.append("Register clock arrival at the slow corner (ns, midway between early and late unless marked)")
    report.append("")
    report.append(f"{'mode':<6} {'clock':<9} {'registers':>9} {'mean':>7} {'min':>7} {'max':>7} {'skew':>6} {'late max':>8}")
    registers = {}
    for mode in modes:
        by_clock = defaultdict(list)
        for (kind, pin), row in arrivals[(mode, "slow")].items():
            if kind == "register":
                by_clock[row[0]].append((pin, row))
        registers[mode] = by_clock
        if not by_clock:
            raise ReportError(f"no register arrivals in {mode}")
        for clock, rows in sorted(by_clock.items()):
            times = [middle(row) for _, row in rows]
            skew = max(times) - min(times)
            late = max(row[2] for _, row in rows)
            report.append(f"{mode:<6} {clock:<9} {len(rows):>9} {mean(times):>7.3f} {min(times):>7.3f} "
                          f"{max(times):>7.3f} {skew:>6.3f} {late:>8.3f}")
            if skew > SKEW_LIMIT:
                misses.append(f"skew of {clock} in {mode} is {skew:.3f} ns, limit {SKEW_LIMIT}")
            if mode == "func" and clock == "clk_core" and late > INSERTION_LIMIT:
                misses.append(f"clk_core register insertion delay is {late:.3f} ns (late), limit {INSERTION_LIMIT}")
    if "func" in registers and "clk_core" not in registers["func"]:
        raise ReportError("no clk_core register arrivals in func")

    # In shift mode both trees carry clk_scan and must form one domain
    if "shift" in registers:
        functional = {pin for rows in registers["func"].values() for pin, _ in rows}
        shifted = {pin for rows in registers["shift"].values() for pin, _ in rows}
        if len(registers["shift"]) != 1 or functional != shifted:
            misses.append(f"shift mode clocks {sorted(registers['shift'])} reach {len(shifted)} registers, "
                          f"func has {len(functional)}")

    # Schedule
    func_pins = {clock: {pin for pin, _ in rows} for clock, rows in registers["func"].items()}
    references = {}
    for mode in sorted({group["mode"] for group in SCHEDULE}):
        if mode not in registers:
            raise ReportError(f"the schedule is judged in {mode}, which was not given")
        core = [middle(row) for (kind, pin), row in arrivals[(mode, "slow")].items()
                if kind == "register" and pin in func_pins["clk_core"]]
        if not core:
            raise ReportError(f"no clk_core register arrivals in {mode}")
        references[mode] = mean(core)
    report.append("")
    report.append("Skew schedule, slow corner, against the clk_core register mean of its mode ("
                  + ", ".join(f"{mode} {value:.3f} ns" for mode, value in references.items()) + ")")
    report.append("")
    report.append(f"{'group':<14} {'mode':<6} {'pins':>5} {'planned':>8} {'achieved':>8} {'error':>7} {'earliest':>8} "
                  f"{'latest':>7}  reason")
    schedule = []
    notes_after = []
    for group in SCHEDULE:
        mode = group["mode"]
        if group["kind"] == "driver":
            if mode not in drivers:
                raise ReportError(f"no macro input drivers were found in {mode}")
            rows = [row for (kind, pin), row in arrivals[(mode, "slow")].items()
                    if kind == "register" and pin in drivers[mode]]
            if len(rows) != len(drivers[mode]):
                raise ReportError(f"{len(drivers[mode]) - len(rows)} macro input drivers have no arrival")
        elif group["kind"] == "ring":
            ring_pins = func_pins.get("clk_ring", set())
            rows = [row for (kind, pin), row in arrivals[(mode, "slow")].items()
                    if kind == "register" and pin in ring_pins]
            if len(rows) != len(ring_pins):
                raise ReportError(f"{len(ring_pins) - len(rows)} clk_ring registers have no arrival in {mode}")
        else:
            rows = [row for (kind, _), row in arrivals[(mode, "slow")].items() if kind == group["kind"]]
        if group["count"] is not None and len(rows) != group["count"]:
            misses.append(f"{group['group']} has {len(rows)} pins, the schedule names {group['count']}")
        if not rows:
            raise ReportError(f"no pins in {group['group']}")
        offsets = [middle(row) - references[mode] for row in rows]
        achieved = mean(offsets)
        error = achieved - group["planned"]
        worst = max(offsets, key=abs)
        report.append(f"{group['group']:<14} {mode:<6} {len(rows):>5} {group['planned']:>8.3f} {achieved:>8.3f} "
                      f"{error:>7.3f} {min(offsets):>8.3f} {max(offsets):>7.3f}  {group['reason']}")
        group_misses = []
        spread = max(offsets) - min(offsets)
        if group.get("judged_by"):
            far = [offset for offset in offsets if abs(offset - group["planned"]) > group["tolerance"]]
            notes_after.append(f"{group['group']}: {len(far)} of {len(offsets)} registers more than "
                               f"{group['tolerance']} ns from the clk_core mean, spread {spread:.3f} ns, "
                               f"worst {worst:+.3f}. Reported only: macro input hold is judged pin by pin "
                               f"at both corners by {group['judged_by']}.")
            schedule.append(dict(group, count=len(rows), achieved=achieved, error=error, earliest=min(offsets),
                                 latest=max(offsets), misses=[], outside=len(far)))
            continue
        if abs(group["planned"]) > OFFSET_LIMIT:
            group_misses.append(f"{group['group']} is planned {group['planned']} ns off, limit {OFFSET_LIMIT}")
        if abs(worst) > OFFSET_LIMIT:
            group_misses.append(f"{group['group']} has a pin {worst:.3f} ns off the mean, limit {OFFSET_LIMIT}")
        if group["per_pin"]:
            far = [offset for offset in offsets if abs(offset - group["planned"]) > group["tolerance"]]
            if far:
                group_misses.append(f"{group['group']}: {len(far)} of {len(offsets)} pins more than "
                                    f"{group['tolerance']} ns from plan, worst {worst:.3f}")
        elif abs(error) > group["tolerance"]:
            group_misses.append(f"{group['group']} mean is {error:+.3f} ns from plan, tolerance {group['tolerance']}")
        misses += group_misses
        schedule.append(dict(group, count=len(rows), achieved=achieved, error=error, earliest=min(offsets),
                             latest=max(offsets), misses=group_misses))

    if notes_after:
        report.append("")
        report += notes_after

    # Clock-tree slew
    report.append("")
    if not limits:
        report.append("Clock-tree slew: no set_max_transition -clock_path in the SDC of any mode, so none is judged")
    else:
        report.append("Clock-tree slew against the SDC's clock-path limit (ns)")
        report.append("")
        report.append(f"{'mode':<6} {'corner':<6} {'pins':>6} {'limit':>6} {'worst':>7} {'over':>5}  worst pin")
        for mode, limit in sorted(limits.items()):
            for corner in ("slow", "fast", "typ"):
                values = slews.get((mode, corner))
                if not values:
                    raise ReportError(f"no clock-tree slews for {mode} at {corner}")
                worst_pin = max(values, key=values.get)
                over = [pin for pin, value in values.items() if value > limit]
                report.append(f"{mode:<6} {corner:<6} {len(values):>6} {limit:>6.3f} {values[worst_pin]:>7.3f} "
                              f"{len(over):>5}  {worst_pin}")
                if over:
                    misses.append(f"{len(over)} clock-tree pins over {limit} ns in {mode} at {corner}, "
                                  f"worst {values[worst_pin]:.3f} at {worst_pin}")

    lines = ["Clock tree of srp", ""] + [f"Table: {note}" for note in dict.fromkeys(notes)] + [""] + report
    return lines, misses, schedule, references


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [rule, "   " + " ".join(f"{str(cell):<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("   " + " ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def result(group):
    if group.get("judged_by"):
        return f"{group['outside']} outside, not judged"
    return "missed" if group["misses"] else "met"


def write_schedule(path, schedule, references, sources):
    """The skew schedule as a reStructuredText table, for the hand-off."""
    lines = [f".. Generated by scripts/{Path(__file__).name}; do not edit."]
    lines += [f"   {source}" for source in sources]
    lines += ["", "Skew schedule", "=============", ""]
    lines.append("Every group is measured on the final layout at the slow corner (1.08 V, 125 C). Times are in ns "
                 "against the mean clock arrival of the clk_core registers in the group's mode ("
                 + ", ".join(f"{mode} {value:.3f} ns" for mode, value in references.items())
                 + "), negative when earlier, and each pin is taken midway between its early and late arrival. "
                 f"A group is met when its mean is within the tolerance of its plan (every pin, where the tolerance "
                 f"says so) and no pin is more than {OFFSET_LIMIT} ns off the mean.")
    for group in schedule:
        if group.get("judged_by"):
            lines += ["", f"The ``{group['group']}`` group is listed for information only, with {group['outside']} "
                      f"of its {group['count']} registers outside {group['tolerance']} ns. The macro input hold "
                      f"that it protects is judged pin by pin at the slow and fast corners by "
                      f"{group['judged_by']}."]
    lines += ["", ".. table:: Scheduled clock groups", ""]
    header = ["Group", "Mode", "Pins", "Planned", "Mean", "Error", "Earliest", "Latest", "Tolerance", "Result",
              "Reason"]
    rows = []
    for group in schedule:
        rows.append([f"``{group['group']}``", group["mode"], f"{group['count']} {group['pins']}",
                     f"{group['planned']:.3f}", f"{group['achieved']:.3f}", f"{group['error']:+.3f}",
                     f"{group['earliest']:.3f}", f"{group['latest']:.3f}",
                     f"{group['tolerance']:.2f} " + ("each pin" if group["per_pin"] else "mean"),
                     result(group), group["reason"]])
    lines += rst_table(header, rows)
    misses = [miss for group in schedule for miss in group["misses"]]
    if misses:
        lines += ["", "Missed:", ""] + [f"- {miss}" for miss in misses]
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db")
    parser.add_argument("--parasitics", help="SPEF file, or 'placement' for an estimate before routing")
    parser.add_argument("--rc", default="", help="set_wire_rc script for the placement estimate")
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC[,SDC]")
    parser.add_argument("--table", help="judge this table instead of measuring")
    parser.add_argument("--build", default="build/own-checks/clock")
    parser.add_argument("--report", required=True)
    parser.add_argument("--schedule", help="write the skew schedule here (reStructuredText)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    modes = {}
    for item in args.mode:
        name, _, files = item.partition("=")
        modes[name] = files.split(",")
    try:
        if args.table:
            if not Path(args.table).is_file():
                raise ReportError(f"missing table {args.table}")
            table = Path(args.table).read_text().splitlines()
            modes = modes or {"func": [], "shift": []}
        else:
            if not modes:
                raise ReportError("no mode given")
            for path in [args.db] + [file for files in modes.values() for file in files]:
                if not path or not Path(path).is_file():
                    raise ReportError(f"missing input {path}")
            if args.parasitics != "placement" and not Path(args.parasitics or "").is_file():
                raise ReportError(f"missing parasitics {args.parasitics}")
            if args.parasitics == "placement" and not Path(args.rc).is_file():
                raise ReportError(f"missing RC script {args.rc}")
            build = Path(args.build)
            build.mkdir(parents=True, exist_ok=True)
            limits = {mode: clock_path_limit(files) for mode, files in modes.items()}
            table = measure(args, modes, limits, build)
            (build / "clock_table.txt").write_text("\n".join(table) + "\n")
        lines, misses, schedule, references = judge(table, modes)
        if args.schedule:
            if args.table:
                sources = [f"from the clock table {shown(args.table)}, no database read"]
            else:
                sources = [f"from the database {shown(args.db)}",
                           f"with the parasitics {shown(args.parasitics)}"
                           if args.parasitics != "placement" else "with wires estimated from placement"]
                sources += [f"in {mode} with {', '.join(files)}" for mode, files in modes.items()]
            write_schedule(args.schedule, schedule, references, sources)
    except (ReportError, OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    lines.append("")
    lines += [f"MISS {miss}" for miss in misses]
    lines.append("clock-report: FAIL" if misses else "clock-report: PASS")
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
