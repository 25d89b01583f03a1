#!/usr/bin/env python3
"""Hand-off figures of one srp run for the integration notes, from sign-off's report.json, the project's
reports, and the layout, abstract, arrival and scan tables that run_all.sh writes to WORK_DIR.
usage: figures.py RUN_DIR WORK_DIR
The level's settings come from the environment, as run_all.sh has them: INTEGRATION_LEVEL,
INTEGRATION_LEVEL_BUILD, INTEGRATION_MACROS and INTEGRATION_SRAM_PLAN."""
import json
import os
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

run = Path(sys.argv[1])
work = Path(sys.argv[2])
failures = []
values = {}

def need(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        failures.append(f"missing {path}")
        return False
    return True

def section(title):
    print(f"\n== {title}")

# Level settings
level = os.environ["INTEGRATION_LEVEL"]
level_macros = os.environ["INTEGRATION_MACROS"].split()
values["level"] = level
values["level_build"] = os.environ["INTEGRATION_LEVEL_BUILD"]
values["level_macros"] = level_macros
values["sram_plan"] = f"{float(os.environ['INTEGRATION_SRAM_PLAN']):g}"
section("level")
print(f"level {level} build {values['level_build']} macros {level_macros} sram_early plan {values['sram_plan']} ns")
signoff = run / "signoff" / level

# Sign-off
report_path = signoff / "report.json"
if need(report_path):
    report = json.load(open(report_path))
    figures = report["figures"]
    section("sign-off")
    print(f"verdict {report['verdict']} release {report['release']} not_run {report.get('not_run')}")
    odb_hash = [digest for name, digest in report["inputs"].items()
                if name.endswith("flow/results/ihp-sg13g2/srp/base_eco/6_final.odb")]
    print(f"odb sha256 in report.json {odb_hash}")
    for key in ["die_width_um", "die_height_um", "registers", "power_mw", "setup_slack_ns", "hold_slack_ns",
                "ir_drop_mv", "ir_drop_pct", "port_skew_ns", "clock_skew_ns", "clock_latency_ns"]:
        print(f"{key} {figures.get(key)}")
    for layer in ("Metal1", "TopMetal1", "TopMetal2"):
        values[f"wire_{layer}"] = figures.get(f"wire_length_{layer}_um")
    for key, value in figures.items():
        if key.startswith("wire_length_") or key.startswith("clock_arrival_") or \
           key.startswith("setup_slack_") or key.startswith("hold_slack_"):
            print(f"{key} {value:.4f}")
    for name in ["ir", "grid", "routing", "power", "slack", "clocks", "goals"]:
        check = report["checks"].get(name, {})
        print(f"check {name} {check.get('status')}")
        for item in check.get("items", []):
            if name in ("ir", "power") or item["status"] != "pass":
                print(f"  {item['name']} {item['status']} {item['text'][:240]}")
        for note in check.get("notes", []):
            if name == "ir":
                print(f"  note {note}")
    print(f"power mA at 1.2 V {figures.get('power_mw', 0) / 1.2:.1f}")
    values["verdict"] = report["verdict"]
    values["slack_check"] = report["checks"].get("slack", {}).get("status")
    values["setup_slack"] = f"{figures['setup_slack_ns']:+.3f}"
    values["hold_slack"] = f"{figures['hold_slack_ns']:+.3f}"
    values["die_width"] = f"{figures['die_width_um']:.2f}"
    values["die_height"] = f"{figures['die_height_um']:.2f}"
    values["registers"] = f"{int(figures['registers']):,}"
    values["power_mw"] = f"{figures['power_mw']:.1f}"
    values["current_ma"] = f"{figures['power_mw'] / 1.2:.0f}"
    for clock, mode in (("clk_core", "func"), ("clk_ring", "func"), ("clk_scan", "shift")):
        for corner, full in (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")):
            values[f"mean_{clock}_{corner}"] = f"{figures[f'clock_arrival_{clock}_{mode}_{full}_ns']:.3f}"
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(VDD|VSS)", item["name"])
        numbers = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if match and numbers:
            rail = match.group(1)
            values[f"ir_{rail}_mv"] = f"{float(numbers.group(2)):.2f}"
            values[f"ir_{rail}_pct"] = f"{float(numbers.group(1)):.3f}"
            values[f"ir_{rail}_share"] = f"{float(numbers.group(1)) / 3 * 100:.1f}"
            values[f"ir_{rail}_cell"] = numbers.group(3)
            values[f"ir_{rail}_x"] = f"{float(numbers.group(4)):.0f}"
            values[f"ir_{rail}_y"] = f"{float(numbers.group(5)):.0f}"
    for note in report["checks"]["ir"].get("notes", []):
        for rail, points in re.findall(r"(VDD|VSS) at the (\d+) points", note):
            values[f"ir_{rail}_points"] = points

# Project reports
section("clock report")
clock_report = run / "reports/clock_report.rpt"
if need(clock_report):
    for line in open(clock_report):
        if re.match(r"^(func|shift)\s+clk_", line) or "PASS" in line or "FAIL" in line:
            print(line.rstrip())
        words = line.split()
        if re.match(r"^(func|shift)\s+clk_", line) and len(words) == 8:
            values[f"count_{words[1]}"] = f"{int(words[2]):,}"
            values[f"earliest_{words[1]}_slow"] = f"{float(words[4]):.3f}"
            values[f"latest_{words[1]}_slow"] = f"{float(words[5]):.3f}"
            values[f"insertion_{words[1]}"] = f"{float(words[7]):.3f}"
section("skew schedule")
schedule = run / "reports/skew_schedule.rst"
if need(schedule):
    for line in open(schedule):
        if line.startswith("   ``") or "clk_core registers in the group" in line or "mean clock arrival" in line:
            print(line.rstrip()[:200])
        match = re.match(r"^   ``(\w+)``\s+\w+\s+.*?\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([+-]\d+\.\d+)\s", line)
        if match:
            values[f"schedule_{match.group(1)}"] = match.group(3)
for name in ["scan_flush.rpt", "top_metal2.rpt"]:
    section(name)
    if need(run / "reports" / name):
        text = (run / "reports" / name).read_text()
        print(text.rstrip())
        if name == "top_metal2.rpt":
            values["top_metal2"] = "none" if "no layer 134" in text and "top-metal2: PASS" in text else "CHECK"
        if name == "scan_flush.rpt":
            values["scan_flush"] = "PASS" if "scan-flush: PASS" in text else "FAIL"

# Pins by edge
section("pins by edge")
layout = work / "layout.txt"
if need(layout):
    lines = layout.read_text().splitlines()
    edges = defaultdict(list)
    for line in lines:
        words = line.split()
        if words[0] == "die":
            print(f"outline {words[1]} x {words[2]} um")
        if words[0] == "pin":
            name, direction, edge, layer, x, y = words[1:7]
            edges[edge].append((name, layer, float(x), float(y)))
        if words[0] in ("pin_shapes", "macro_supply_pin_layers", "macros", "instances", "supply_wire_shapes"):
            print(line)
        if words[0] == "supply_wire_shapes":
            values.setdefault("supply_layers", []).append(words[1])
        if words[0] == "macro_supply_pin_layers":
            values["macro_supply_pin_layers"] = words[1:]
    for edge, pins in edges.items():
        layers = sorted({pin[1] for pin in pins})
        along = [pin[3] if edge in ("west", "east") else pin[2] for pin in pins]
        groups = sorted({re.sub(r"\[\d+\]$", "", pin[0]) for pin in pins})
        print(f"{edge} pins {len(pins)} layers {layers} span {min(along):.1f} to {max(along):.1f} ports {groups}")
        values[f"{edge}_pins"] = str(len(pins))
        values[f"{edge}_layer"] = ", ".join(layers)
        values[f"{edge}_from"] = f"{min(along):.1f}"
        values[f"{edge}_to"] = f"{max(along):.1f}"
    for port in ("smp_time", "clu_data"):
        bits = [int(match.group(1)) for pins in edges.values() for pin in pins
                if (match := re.fullmatch(rf"{port}\[(\d+)\]", pin[0]))]
        if bits:
            print(f"{port}[{max(bits)}:{min(bits)}]")
            values[f"range_{port}"] = f"{max(bits)}:{min(bits)}"
        else:
            failures.append(f"no {port} pins in {layout}")
    for name, layer, x, y in sorted(edges.get("south", [])):
        if name.startswith("clk_"):
            print(f"clock pin {name} {layer} x {x:.1f}")
            values[f"x_{name}"] = f"{x:.1f}"

    # Port cells
    section("port cells")
    masters = defaultdict(int)
    farthest = (0.0, "")
    for line in lines:
        words = line.split()
        if words[0] != "port_net":
            continue
        name = words[1]
        if words[2] == "none":
            print(f"{name} has no net")
            continue
        dont_touch, count, cells = words[2], int(words[3]), words[4:]
        if name.startswith("clk_"):
            print(f"clock port {name} cells {cells}")
            if count == 1:
                instance, master, port, distance = cells[0].rsplit(":", 3)
                values.setdefault("clock_port_masters", [])
                values["clock_port_masters"].append(master)
                values.setdefault("clock_port_distances", [])
                values["clock_port_distances"].append(float(distance))
            else:
                values["clock_port_exceptions"] = values.get("clock_port_exceptions", 0) + 1
            continue
        if count != 1 or dont_touch != "1" or not cells[0].split(":")[1].startswith("sg13g2_buf_"):
            print(f"port {name} dont_touch {dont_touch} cells {cells}")
            values["port_cell_exceptions"] = values.get("port_cell_exceptions", 0) + 1
        for cell in cells:
            instance, master, port, distance = cell.rsplit(":", 3)
            masters[master] += 1
            if float(distance) > farthest[0]:
                farthest = (float(distance), name)
    print(f"port cell masters {dict(masters)}, farthest {farthest[0]:.1f} um ({farthest[1]})")
    values["port_cell_farthest"] = f"{farthest[0]:.1f}"
    values["port_cell_farthest_port"] = farthest[1]
    for line in lines:
        words = line.split()
        if words[0] == "macros":
            values["tied_total"] = f"{int(words[3]):,}"
        if words[0] == "instances" and words[1] == "register_root_delay*":
            values["register_root_delays"] = words[2]

    # Tied SRAM pins
    section("tied SRAM pins")
    for line in lines:
        if line.startswith("macro "):
            print(line)
    per_pin = defaultdict(set)
    for line in lines:
        if line.startswith("macro_tied "):
            words = line.split()
            for pin, count in zip(words[2::2], words[3::2]):
                per_pin[pin].add(count)
    for pin, counts in sorted(per_pin.items()):
        print(f"  {pin} {sorted(counts)}")
    wrapper = []
    data = []
    for line in lines:
        if line.startswith("macro_tied "):
            words = line.split()
            pairs = list(zip(words[2::2], words[3::2]))
            wrapper.append(sum(int(count) for pin, count in pairs if not pin.startswith("A_DIN=")))
            data.append(sum(int(count) for pin, count in pairs if pin.startswith("A_DIN=")))
    print(f"wrapper ties per macro {sorted(set(wrapper))}, A_DIN ties per macro {data}")
    values["wrapper_ties"] = sorted(set(wrapper))
    values["data_tie_bits"] = sorted({line.split()[2] + "=" + line.split()[3] for line in lines
                                      if line.startswith("macro_tied_bit ")})
    print(f"A_DIN bits tied {values['data_tie_bits']}")
    values["data_ties"] = data

    # Masters by group, against the level's list
    section("SRAM masters")
    group_masters = defaultdict(list)
    for line in lines:
        if line.startswith("macro "):
            words = line.split()
            group_masters["fifo" if "out_fifo" in words[1] else "banks"].append(words[2])
    for group in ("banks", "fifo"):
        masters_found = sorted(set(group_masters[group]))
        print(f"{group} {len(group_masters[group])} {masters_found}")
        values[f"{group}_macros"] = len(group_masters[group])
        values[f"{group}_master"] = " ".join(masters_found)
    found = sorted({master for group in group_masters.values() for master in group})
    if found != sorted(set(level_macros)):
        failures.append(f"the layout's SRAM masters {found} are not level {level}'s {level_macros}")

    # Every input of a tied group is tied to the table's value, and no other input but A_DIN is tied
    section("tied SRAM pins against the table")
    table = {"A_DLY": "tiehi", "B_DLY": "tiehi", "A_REN": "tielo", "A_BM": "tiehi", "B_WEN": "tielo",
             "B_DIN": "tielo", "B_BM": "tielo", "A_BIST_*": "tielo", "B_BIST_*": "tielo"}
    tied_by_macro = {}
    for line in lines:
        words = line.split()
        if words[0] == "macro_tied":
            tied_by_macro[words[1]] = dict(zip(words[2::2], map(int, words[3::2])))
    mismatches = []
    group_ties = defaultdict(set)
    for line in lines:
        words = line.split()
        if words[0] != "macro_inputs":
            continue
        instance = words[1]
        tied = tied_by_macro.get(instance, {})
        total = 0
        for base, count in zip(words[2::2], map(int, words[3::2])):
            cell = next((cell for group, cell in table.items()
                         if base == group or group.endswith("*") and base.startswith(group[:-1])), None)
            tied_here = {name.split("=")[1]: number for name, number in tied.items() if name.split("=")[0] == base}
            if cell is not None and tied_here != {f"sg13g2_{cell}": count}:
                mismatches.append(f"{instance} {base} {count} inputs tied {tied_here or 'nowhere'}")
            if cell is None and tied_here and base != "A_DIN":
                mismatches.append(f"{instance} {base} tied {tied_here}, not in the table")
            if cell is not None:
                total += count
        group_ties["fifo" if "out_fifo" in instance else "banks"].add(total)
    if not tied_by_macro or len(group_ties["banks"]) + len(group_ties["fifo"]) == 0:
        failures.append(f"no macro_inputs lines in {layout}")
    for mismatch in mismatches:
        print(f"  {mismatch}")
    values["tie_table_mismatches"] = mismatches
    for group in ("banks", "fifo"):
        print(f"{group} wrapper ties per macro {sorted(group_ties[group])}")
        values[f"{group}_wrapper_ties"] = sorted(group_ties[group])

    # Macro outlines, for the supply pieces beside them
    values["macro_x_min"] = min((float(line.split()[2]) for line in lines if line.startswith("macro_box ")),
                                default=None)

# Supply pins: layout and abstract
section("supply pins")
if need(layout):
    straps = defaultdict(list)
    for line in layout.read_text().splitlines():
        words = line.split()
        if words[0] == "supply_pin":
            net, layer = words[1], words[2]
            x0, y0, x1, y1 = map(float, words[3:7])
            straps[net].append((layer, x0, y0, x1, y1))
    for net, shapes in sorted(straps.items()):
        widths = sorted({round(s[3] - s[1], 3) for s in shapes})
        full = [s for s in shapes if s[4] - s[2] > 2000]
        short = [s for s in shapes if s[4] - s[2] <= 2000]
        centres = sorted((s[1] + s[3]) / 2 for s in full)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        print(f"layout {net} shapes {len(shapes)} layers {sorted({s[0] for s in shapes})} widths {widths}")
        values[f"layout_{net}_shapes"] = str(len(shapes))
        values[f"{net}_short"] = str(len(short))
        if short:
            values[f"{net}_short_x"] = ", ".join(sorted({f"{(item[1] + item[3]) / 2:.2f}" for item in short}))
        if full:
            values[f"{net}_y_from"] = f"{min(item[2] for item in full):.0f}"
            values[f"{net}_y_to"] = f"{max(item[4] for item in full):.0f}"
            values[f"{net}_width"] = ", ".join(f"{width:g}" for width in widths)
            values[f"{net}_pitch"] = ", ".join(f"{pitch:g}" for pitch in pitches)
            values[f"{net}_last_k"] = str(len(full) - 1)
            values[f"{net}_first_x"] = f"{centres[0]:.2f}"
            values[f"{net}_straps"] = str(len(full))
        if full:
            print(f"  full-height {len(full)} x {centres[0]:.2f} .. {centres[-1]:.2f} pitch {pitches} "
                  f"y {min(s[2] for s in full):.2f} to {max(s[4] for s in full):.2f}")
        for s in short:
            print(f"  short {s[0]} x {(s[1] + s[3]) / 2:.2f} y {s[2]:.2f} to {s[4]:.2f}")
        if short and values.get("macro_x_min") is not None:
            values[f"{net}_short_west"] = all(s[3] <= values["macro_x_min"] for s in short)

        # Chip straps 10 um wide, one per net every 100 um, VDD from y = 50 um and VSS from 100 um,
        # crossed with the TopMetal1 pins as scripts/power_sources.py does for the [power] table
        first = {"VDD": 50.0, "VSS": 100.0}.get(net)
        pins = [s for s in shapes if s[0] == "TopMetal1"]
        if first is not None and pins:
            rows = []
            points = 0
            y = first
            while y - 5.0 < max(s[4] for s in pins):
                crossings = sum(1 for s in pins if max(y - 5.0, s[2]) < min(y + 5.0, s[4]))
                if crossings:
                    rows.append(round((y - first) / 100.0))
                    points += crossings
                y += 100.0
            if not rows:
                failures.append(f"no chip strap crosses a {net} pin")
                continue
            print(f"  chip straps at rows {rows[0]} to {rows[-1]}, {len(rows)} straps, {points} crossings")
            values[f"{net}_rows"] = len(rows)
            values[f"{net}_row_last"] = rows[-1] if rows == list(range(len(rows))) else None
            values[f"{net}_feed_points"] = str(points)
lef = work / "srp.lef"
if need(lef):
    text = lef.read_text()
    for net in ("VDD", "VSS"):
        block = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
        if not block:
            failures.append(f"no pin {net} in {lef}")
            continue
        rects = re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", block.group(1))
        layers = re.findall(r"LAYER\s+(\S+)", block.group(1))
        print(f"abstract {net} shapes {len(rects)} layers {sorted(set(layers))}")
        values[f"abstract_{net}_shapes"] = str(len(rects))
    obstruction = re.search(r"OBS(.*?)END", text, re.S)
    obstructed = re.findall(r"LAYER (\S+)", obstruction.group(1)) if obstruction else None
    print(f"abstract obstruction layers {obstructed}")
    values["abstract_obstructed"] = obstructed
    signal_layers = defaultdict(int)
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", text, re.S):
        if pin.group(1) in ("VDD", "VSS"):
            continue
        for layer in re.findall(r"LAYER\s+(\S+)", pin.group(2)):
            signal_layers[layer] += 1
    print(f"abstract signal pin layers {dict(signal_layers)}")
    values["abstract_pin_layers"] = sorted(signal_layers)

# Clock arrivals at every corner and mode, midway between early and late
section("clock arrivals (midway, ns)")
arrivals = work / "arrivals"
register_means = {}
for mode in ("func", "shift"):
    for corner in ("slow", "typ", "fast"):
        table = arrivals / f"{mode}_{corner}.txt"
        if not need(table):
            continue
        times = defaultdict(list)
        for line in open(table):
            words = line.split()
            if words[0] != "arrival":
                continue
            clock, kind, pin = words[3], words[4], words[5]
            times[(clock, kind)].append(((float(words[6]) + float(words[7])) / 2, float(words[7]), pin))
        for (clock, kind), entries in sorted(times.items()):
            middle = [entry[0] for entry in entries]
            mean = statistics.fmean(middle)
            print(f"{mode} {corner} {clock} {kind} {len(entries)} mean {mean:.3f} earliest {min(middle):.3f} "
                  f"latest {max(middle):.3f} latest_late {max(entry[1] for entry in entries):.3f}")
            if kind == "register":
                register_means[(mode, corner, clock)] = mean
                values[f"own_mean_{clock}_{corner}"] = f"{mean:.3f}"
                values[f"earliest_{clock}_{corner}_own"] = f"{min(middle):.3f}"
                values[f"latest_{clock}_{corner}_own"] = f"{max(middle):.3f}"
                values[f"spread_{clock}_{corner}"] = f"{max(middle) - min(middle):.2f}"
        if mode == "func":
            macros = times.get(("clk_core", "macro"), [])
            core = register_means.get((mode, corner, "clk_core"))
            if macros and core is not None:
                middle = [entry[0] for entry in macros]
                print(f"  SRAM clock pins {corner}: mean {statistics.fmean(middle):.3f} earliest {min(middle):.3f} "
                      f"latest {max(middle):.3f} offset {statistics.fmean(middle) - core:+.3f}")
                values[f"sram_mean_{corner}"] = f"{statistics.fmean(middle):.3f}"
                values[f"sram_earliest_{corner}"] = f"{min(middle):.3f}"
                values[f"sram_latest_{corner}"] = f"{max(middle):.3f}"
                values[f"sram_offset_{corner}"] = f"{statistics.fmean(middle) - core:+.3f}"
                groups = defaultdict(list)
                for value, _, pin in macros:
                    groups["fifo" if "out_fifo" in pin else "banks"].append(value)
                for group, group_times in groups.items():
                    print(f"    {group} {len(group_times)} mean {statistics.fmean(group_times):.3f} "
                          f"latest {max(group_times):.3f}")
                latest_group = max(groups, key=lambda group: max(groups[group]))
                values[f"sram_latest_group_{corner}"] = latest_group

# Scan chains
section("scan chains")
trace = work / "scan_trace.txt"
if need(trace):
    text = trace.read_text()
    print(text.rstrip())
    for chain, count in re.findall(r"^chain (\d) registers (\d+)", text, re.M):
        values[f"chain_{chain}"] = f"{int(count):,}"
    if len(re.findall(r"^chain \d registers", text, re.M)) != 8:
        failures.append("scan trace does not list eight chains")
    cts_log = run / "flow/logs/ihp-sg13g2/srp/base/4_1_cts.log"
    if need(cts_log):
        logged = re.findall(r"^srp scan: chain (\d), (\d+) registers", cts_log.read_text(), re.M)
        print(f"restitch log {logged}")
        values["restitch_agrees"] = len(logged) == 8 and all(
            values.get(f"chain_{chain}") == f"{int(count):,}" for chain, count in logged)
    flush = run / "reports/scan_flush.rpt"
    if flush.is_file():
        rows = re.findall(r"^\s+(\d)\s+(\d+)\s+(\d+)\s", flush.read_text(), re.M)
        domains = re.findall(r"^\s+(\d)\s+\d+\s+\d+\s+\d+\s+\d+\s+\d+\s+\w+\s+(clk_\w+) \d+$", flush.read_text(), re.M)
        values["chain_domains"] = [domain for chain, domain in domains]
        values["flush_agrees"] = len(rows) == 8 and all(
            values.get(f"chain_{chain}") == f"{int(netlist):,}" and netlist == measured for chain, netlist, measured in rows)
    longest = max(int(count) for count in re.findall(r"^chain \d registers (\d+)", text, re.M))
    values["chain_longest"] = f"{longest:,}"
    values["chain_longest_us"] = f"{longest * 40e-3:.1f}"

# Output and input pin capacitance of the port nets from the slow extraction
section("port net wire capacitance, slow extraction")
spef = signoff / "parasitics/slow_1p08V_125C.spef"
if need(spef):
    names = {}
    unit = 1.0
    wanted = {"out_valid", "scan_in[4]", "out_data[0]"}
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            match = re.match(r"^\*(\d+) (\S+)$", line)
            if match and match.group(2).replace("\\", "") in wanted:
                names["*" + match.group(1)] = match.group(2).replace("\\", "")
            if line.startswith("*D_NET"):
                words = line.split()
                if words[1] in names:
                    print(f"{names[words[1]]} {float(words[2]) * unit * 1000:.2f} fF")
                    values[f"wire_cap_{names[words[1]]}"] = f"{float(words[2]) * unit * 1000:.1f}"

# Views, where make views has run
section("views")
views_work = run / "views/base-work"
for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
    for kind in ("flat", "check"):
        log = views_work / f"{kind}_{corner}.log"
        if log.is_file():
            for line in open(log):
                if line.startswith("views:"):
                    print(f"{corner} {line.rstrip()}")
                    match = re.match(r"views: \S+ the SDC's derates move (\w+) by up to ([+-][\d.]+) ns \((\S+) (\S+)", line)
                    if match:
                        values[f"derate_{match.group(1)}_{corner}"] = match.group(2)
                        values[f"derate_{match.group(1)}_port"] = match.group(4)
                    match = re.match(r"views: largest (\w+) difference ([+-][\d.]+) ns \((\S+) (\S+)", line)
                    if match:
                        values[f"model_{match.group(1)}_{corner}"] = match.group(2)
                        values[f"model_{match.group(1)}_port_{corner}"] = match.group(4)
                    match = re.match(r"views: (\d+) figures compared", line)
                    if match:
                        values[f"model_figures_{corner}"] = f"{int(match.group(1)):,}"
                    if re.match(r"views: every figure of .* is within", line):
                        values[f"model_result_{corner}"] = "passes"
        else:
            print(f"{corner} no {log}")

views_spef = run / f"views/base/{level}_slow_1p08V_125C.spef"
signoff_spef = signoff / "parasitics/slow_1p08V_125C.spef"
if views_spef.is_file() and signoff_spef.is_file():
    import filecmp
    same = filecmp.cmp(views_spef, signoff_spef, shallow=False)
    print(f"views slow SPEF is sign-off's extraction: {same}")
    values["views_spef_signoff"] = "yes" if same else "no"
model = run / f"views/base/{level}_slow_1p08V_125C.lib"
if model.is_file():
    text = model.read_text()
    for port in ("scan_in[4]", "out_valid"):
        match = re.search(r'pin\("?' + re.escape(port) + r'"?\)\s*\{[^}]*?capacitance : ([\d.]+);', text)
        if match:
            print(f"model pin capacitance {port} {float(match.group(1)) * 1000:.1f} fF")
            values[f"model_cap_{port}"] = f"{float(match.group(1)) * 1000:.1f}"

section("kit's cell views and clock-port driver")
slack = work / "slack.txt"
if need(slack):
    text = slack.read_text()
    print(text.rstrip())
    for source in ("platform", "kit"):
        match = re.search(rf"^{source} slack: setup from out_ready (-?[\d.]+)", text, re.M)
        if match:
            values[f"out_ready_{source}"] = f"{float(match.group(1)):+.3f}"
        match = re.search(rf"^{source} slack: worst setup (-?[\d.]+)", text, re.M)
        if match:
            values[f"worst_setup_{source}"] = f"{float(match.group(1)):+.3f}"
    without = re.search(r"without driving cell ([\d.]+)", text)
    with_cell = re.search(r"with driving cell ([\d.]+)", text)
    if without and with_cell:
        values["clock_driver_shift"] = f"{float(with_cell.group(1)) - float(without.group(1)):.3f}"

section("values")
for key, value in sorted(values.items()):
    print(f"{key} = {value}")
json.dump(values, open(work / "values.json", "w"), indent=1, sort_keys=True)

section("result")
if failures:
    print("\n".join(failures))
    print("figures: INCOMPLETE")
    sys.exit(1)
print("figures: complete")
