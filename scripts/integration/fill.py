#!/usr/bin/env python3
"""Integration notes from integration.rst.tmpl and one run's values.json (written by figures.py).
usage: fill.py VALUES_JSON RUN_NAME RELEASE OUTPUT [VIEWS_VALUES_JSON VIEWS_RUN_NAME]
The second values file supplies the views' tables (derates, model check, model pin capacitance) of an
earlier run when the run's own views are not built; those tables then name that run.
Every CHECK line names a statement that the figures do not support as written, and any of them
makes the exit status 1, after the notes are written."""
import json
import re
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
root = here.parents[1]
values = json.load(open(sys.argv[1]))
run = sys.argv[2]
release = sys.argv[3]
output = Path(sys.argv[4])
views_values = json.load(open(sys.argv[5])) if len(sys.argv) > 5 else None
views_run = sys.argv[6] if len(sys.argv) > 6 else None
problems = []

corners = [("slow_1p08V_125C", "``slow_1p08V_125C``"), ("typ_1p20V_25C", "``typ_1p20V_25C``"),
           ("fast_1p32V_m40C", "``fast_1p32V_m40C``")]

def need(keys, source=values):
    missing = [key for key in keys if key not in source]
    if missing:
        problems.append(f"missing values: {', '.join(missing)}")
    return not missing


def words(number):
    names = ("no one two three four five six seven eight nine ten eleven twelve thirteen fourteen fifteen "
             "sixteen seventeen eighteen nineteen twenty").split()
    return names[number] if 0 <= number < len(names) else f"{number:,}"

v = dict(values)
v["run"] = run
v["release"] = release
v["run_long"] = f"{run}, the release {release} database"
v["generator"] = (here / "run_all.sh").relative_to(root)
v["template"] = (here / "integration.rst.tmpl").relative_to(root)

# Level: the views' file names, the build folder and the SRAM masters. The cell is srp at every level.
need(["level", "level_build", "sram_plan", "banks_master", "fifo_master", "banks_macros", "fifo_macros",
      "range_smp_time", "range_clu_data"])
level = values.get("level", "?")
base = level == "srp"
v["title"] = "SRP integration notes" if base else f"SRP integration notes, derivative {level}"
v["title_rule"] = "#" * len(v["title"])
# A make command with its level stays on one line (the \x00 becomes a space after wrapping)
v["make_level"] = "" if base else f"\x00LEVEL={level}"
v["level_clause"] = "" if base else f"'s derivative ``{level}``"
macros = values.get("banks_macros", 0) + values.get("fifo_macros", 0)
v["sram_count_words"] = words(macros)
v["sram_clock_pins_words"] = words(2 * macros)
v["bank_count_words"] = words(values.get("banks_macros", 0))
bank_master = values.get("banks_master", "?")
fifo_master = values.get("fifo_master", "?")
v["level_sentence"] = ""
if bank_master != fifo_master:
    v["level_sentence"] += (f" They are {words(values.get('banks_macros', 0))} ``{bank_master}`` banks and,"
                            f" in the output FIFO, {words(values.get('fifo_macros', 0))} ``{fifo_master}``.")
if not base:
    v["level_sentence"] += (f" The view files are named after the level, ``{level}``, but the cell in them is"
                            " ``srp``, as in the base, so a chip that uses both levels must rename one.")
for key, suffix in (("gds", ".gds"), ("lef", ".lef"), ("v", ".v"), ("pg_v", "_pg.v"), ("lib", "_<corner>.lib"),
                    ("spef", "_<corner>.spef"), ("func_sdc", "_func.sdc"), ("shift_sdc", "_shift.sdc")):
    v[f"view_{key}"] = f"``{level}{suffix}``"
v["history_database"] = "the run 11 database" if base else "the base's run 11 database"
v["spec_clock_section"] = "Clock tree and skew schedule" if base else f"Derivative {level}"
spec = (root / "doc/spec.rst").read_text() if (root / "doc/spec.rst").is_file() else ""
if not re.search(rf"^{re.escape(v['spec_clock_section'])}\n[=-]+$", spec, re.M):
    problems.append(f"doc/spec.rst has no section {v['spec_clock_section']} for the SRAM clock plan")

# Sign-off verdict
if values.get("verdict") == "PASS":
    v["verdict_clause"] = "which sign-off passes (SIGNOFF PASS)"
else:
    v["verdict_clause"] = f"on which sign-off gives SIGNOFF {values.get('verdict', 'no verdict')}"
    problems.append(f"sign-off verdict is {values.get('verdict')}: the release wording needs a look")

# Pins
for edge in ("west", "north", "east", "south"):
    axis = "y" if edge in ("west", "east") else "x"
    if need([f"{edge}_from", f"{edge}_to"]):
        v[f"{edge}_span"] = f"{axis} = {values[f'{edge}_from']} to {values[f'{edge}_to']} um"
masters = set(values.get("clock_port_masters", []))
distances = values.get("clock_port_distances", [])
if len(masters) == 1 and len(distances) == 3:
    v["clock_port_master"] = masters.pop()
    # The flow puts each buffer 10 um inside its pin; where the pins stand
    # close together, legalization moves the buffers further
    if all(abs(distance - 11.0) <= 1.0 for distance in distances):
        v["clock_port_place"] = "placed 10 um\ninside its pin"
    elif max(distances) <= 30.0:
        v["clock_port_place"] = f"placed\nbeside its pin, at most {max(distances):.1f} um from its centre,"
    else:
        v["clock_port_place"] = "?"
        problems.append(f"clock port buffers at {distances} um from the pin centre: the text says beside the pin")
else:
    v["clock_port_master"] = "?"
    v["clock_port_place"] = "?"
    problems.append(f"clock port buffers: masters {masters}, distances {distances}")
if values.get("port_cell_exceptions") or values.get("clock_port_exceptions"):
    problems.append("some data port has not exactly one dont_touch buffer: see figures.txt, port cells")
if float(values.get("port_cell_farthest", 999)) > 60:
    problems.append("a port buffer is over 60 um from its pin")
for key, expected in (("supply_layers", ["Metal1", "Metal5", "TopMetal1"]), ("macro_supply_pin_layers", ["Metal4"]),
                      ("abstract_obstructed", ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]),
                      ("abstract_pin_layers", ["Metal2", "Metal3"])):
    if sorted(values.get(key) or []) != expected:
        problems.append(f"{key} is {values.get(key)}, the layers table says {expected}")
for layer in ("TopMetal1", "TopMetal2"):
    if values.get(f"wire_{layer}") != 0.0:
        problems.append(f"sign-off has signal wire on {layer}: {values.get(f'wire_{layer}')}")
if values.get("top_metal2") != "none":
    problems.append("the TopMetal2 report does not say the GDS is clear")
# Tied SRAM pins: each group's wrapper, named after its master, and one count per group
wrappers = {}
for group in ("banks", "fifo"):
    master = values.get(f"{group}_master", "?")
    match = re.fullmatch(r"RM_IHPSG13_2P_(\d+x\d+)_c2_bm_bist", master)
    wrappers[group] = f"srp_sram_2p{match.group(1)}" if match else "?"
    source = root / "rtl" / f"{wrappers[group]}.sv"
    if not source.is_file() or master not in source.read_text():
        problems.append(f"no wrapper rtl/{wrappers[group]}.sv of {master}")
    if len(values.get(f"{group}_wrapper_ties", [])) != 1:
        problems.append(f"{group} macros have tied pin counts {values.get(f'{group}_wrapper_ties')}, the text gives one")
if values.get("tie_table_mismatches") != []:
    problems.append(f"tied SRAM pins differ from the table: {values.get('tie_table_mismatches')}")
if sorted(set(values.get("data_ties", []))) != [0, 2]:
    problems.append(f"A_DIN ties per macro are {values.get('data_ties')}")
bank_ties = (values.get("banks_wrapper_ties") or [0])[0]
fifo_ties = (values.get("fifo_wrapper_ties") or [0])[0]
wrapper_total = values.get("banks_macros", 0) * bank_ties + values.get("fifo_macros", 0) * fifo_ties
if f"{wrapper_total + sum(values.get('data_ties', [])):,}" != values.get("tied_total"):
    problems.append(f"{wrapper_total:,} wrapper ties and the A_DIN ties do not add up to {values.get('tied_total')}")
if bank_master == fifo_master and bank_ties == fifo_ties:
    v["tied_sentence"] = (f"Each ``{bank_master}`` is used with port A for writes and port B for reads, through the "
                          f"wrapper ``{wrappers['banks']}``. The pins below are tied in the wrapper, {bank_ties} per "
                          f"macro and {wrapper_total:,} in all, and none of them reaches a block pin.")
else:
    v["tied_sentence"] = (f"Each bank macro (``{bank_master}``) and each FIFO macro (``{fifo_master}``) is used with "
                          f"port A for writes and port B for reads, through the wrappers ``{wrappers['banks']}`` and "
                          f"``{wrappers['fifo']}``. The pins below are tied in the wrappers, {bank_ties} per bank "
                          f"macro and {fifo_ties} per FIFO macro, {wrapper_total:,} in all, and none of them reaches "
                          "a block pin.")
if values.get("data_tie_bits") != ["A_DIN[30]=sg13g2_tielo", "A_DIN[31]=sg13g2_tielo"]:
    problems.append(f"tied A_DIN bits are {values.get('data_tie_bits')}, the text says A_DIN[31:30] low")
if values.get("abstract_VDD_shapes") != values.get("layout_VDD_shapes") or \
   values.get("abstract_VSS_shapes") != values.get("layout_VSS_shapes"):
    problems.append("the abstract's supply shapes differ from the layout's")
if values.get("restitch_agrees"):
    v["scan_stitching"] = ("Scan has eight chains. They are stitched after global placement and stitched "
                           "again after the clock tree is built, one leaf net at a time, so that few hops "
                           "cross between leaves. Each chain keeps its registers and its last register "
                           "through the second stitching, so its length and its pins do not change.")
    v["stitching_log"] = "the restitching log and the scan flush"
else:
    v["scan_stitching"] = "Scan has eight chains, stitched after global placement."
    v["stitching_log"] = "the scan flush"
    problems.append("no restitching log that agrees with the traced chains: the scan text says stitched "
                    "after global placement only, and the stitching log was not compared")
if values.get("slack_check") != "pass":
    problems.append(f"sign-off's slack check is {values.get('slack_check')}: the text says the budgets are closed")
if values.get("chain_domains") != ["clk_core"] * 7 + ["clk_ring"]:
    problems.append(f"chain clock domains are {values.get('chain_domains')}")
if not values.get("flush_agrees"):
    problems.append("the chain lengths differ from the scan flush report")
for clock in ("clk_core", "clk_ring", "clk_scan"):
    for corner in ("slow", "typ", "fast"):
        own = values.get(f"own_mean_{clock}_{corner}")
        signed = values.get(f"mean_{clock}_{corner}")
        if own is None or signed is None or abs(float(own) - float(signed)) > 0.0015:
            problems.append(f"own session mean {own} differs from sign-off's {signed} ({clock} {corner})")

# Clocks
if need(["schedule_ring_shift", "schedule_sram_early", "register_root_delays"]):
    ring = float(values["schedule_ring_shift"])
    v["ring_shift_abs"] = f"{abs(ring):.3f}"
    v["ring_shift_side"] = "after" if ring >= 0 else "before"
    sram = float(values["schedule_sram_early"])
    v["sram_early_abs"] = f"{abs(sram):.3f}"
    plan = float(values.get("sram_plan", "nan"))
    v["sram_plan_abs"] = f"{abs(plan):g}"
    if plan >= 0:
        problems.append(f"sram_early planned at {plan} ns: the text says before the register mean")
    if not abs(sram - plan) <= 0.15:
        problems.append(f"SRAM group at {sram} ns is outside the schedule's 0.15 ns: the text says within")
    delays = int(values["register_root_delays"])
    if delays > 0:
        v["root_delay_sentence"] = (
            f"Post-CTS delays the register root by {'one buffer' if delays == 1 else f'{delays} buffers'} "
            "for that, since the SRAM lines cannot be made faster (the specification, section Clock tree "
            "and skew schedule).")
    else:
        v["root_delay_sentence"] = (
            "The SRAM lines cannot be made faster, so post-CTS may delay the register root for that, "
            "and the ECO trims each line on extracted parasitics (the specification, section Clock tree "
            "and skew schedule). The register root of " + run + " carries no delay buffer.")
groups = {values.get(f"sram_latest_group_{corner}") for corner in ("slow", "typ", "fast")}
if groups == {"fifo"}:
    v["sram_latest_sentence"] = "The FIFO pair is the latest group at every corner."
elif groups == {"banks"}:
    v["sram_latest_sentence"] = "The bank macros are later than the FIFO pair at every corner."
elif groups <= {"fifo", "banks"}:
    # Where the FIFO pair's long line and the banks' lines scale differently
    # with the corner, the notes name the latest group at each
    names = {"fifo": "the FIFO pair", "banks": "the bank macros"}
    latest = [f"{names[values[f'sram_latest_group_{corner}']]} at the {label} corner"
              for corner, label in (("slow", "slow"), ("typ", "typical"), ("fast", "fast"))]
    v["sram_latest_sentence"] = f"The latest group is {latest[0]}, {latest[1]} and {latest[2]}."
else:
    v["sram_latest_sentence"] = "?"
    problems.append(f"latest SRAM group by corner: {groups}")

# Scan
rows = []
if need([f"chain_{chain}" for chain in range(8)]):
    counts = [values[f"chain_{chain}"] for chain in range(8)]
    start = 0
    while start < 7:
        end = start
        while end + 1 < 7 and counts[end + 1] == counts[start]:
            end += 1
        label = f"{start}" if end == start else f"{start} to {end}"
        pins = "``scan_in[n]``, ``scan_out[n]``" if end > start else f"``scan_in[{start}]``, ``scan_out[{start}]``"
        rows.append(f"   {label:<7} ``clk_core`` {counts[start]:<7} {pins}")
        start = end + 1
    rows.append(f"   {'7':<7} ``clk_ring`` {counts[7]:<7} ``scan_in[7]``, ``scan_out[7]``")
v["chain_rows"] = "\n".join(rows)
if values.get("scan_flush") != "PASS":
    problems.append("the scan flush report does not pass: the text says the counts agree with it")

# Power
if need(["VDD_short", "power_mw", "ir_VDD_mv", "ir_VSS_mv", "die_width", "VDD_rows", "VDD_row_last",
         "VSS_row_last", "VDD_feed_points", "VSS_feed_points"]):
    v["VDD_short_words"] = {0: "No", 1: "One", 2: "Two", 3: "Three", 4: "Four"}.get(int(values["VDD_short"]),
                                                                                    values["VDD_short"])
    if values["VDD_short"] != "0" and not values.get("VDD_short_west"):
        problems.append("the short VDD pieces are not all west of the macros: the text says so")
    for rail in ("VDD", "VSS"):
        if values[f"{rail}_row_last"] is None:
            problems.append(f"the chip's {rail} straps do not all cross the block: the text gives one row each")
        if values[f"{rail}_feed_points"] != values.get(f"ir_{rail}_points"):
            problems.append(f"sign-off fed {rail} at {values.get(f'ir_{rail}_points')} points, the straps of the "
                            f"text cross the pins at {values[f'{rail}_feed_points']}")
    # Each VDD strap carries its share of the current across the die from both ends
    current = float(values["power_mw"]) / 1.2
    strap = current / values["VDD_rows"]
    resistance = 0.011 * float(values["die_width"]) / 10
    v["die_width_round"] = f"{float(values['die_width']):.0f}"
    v["strap_ma"] = f"{strap:.1f}"
    v["strap_mv"] = f"{strap * resistance / 8:.1f}"
    for rail in ("VDD", "VSS"):
        v[f"ir_{rail}_drop"] = f"{values[f'ir_{rail}_mv']} mV ({values[f'ir_{rail}_pct']}%)"
        v[f"ir_{rail}_where"] = f"x = {values[f'ir_{rail}_x']}, y = {values[f'ir_{rail}_y']} um"
    cells = [values[f"ir_{rail}_cell"] for rail in ("VDD", "VSS")]
    v["ir_worst_cells"] = f"The worst cells are ``{cells[0]}`` on VDD and ``{cells[1]}`` on VSS"
    if all(cell.startswith(("clkbuf", "sram_clock_buf")) for cell in cells):
        v["ir_worst_cells"] += ", both clock buffers"
    v["ir_max_pct"] = f"{max(float(values['ir_VDD_pct']), float(values['ir_VSS_pct'])):.3f}"
    if float(v["ir_max_pct"]) >= 0.1:
        problems.append(f"IR drop {v['ir_max_pct']}% is not within the block's 0.1% claim")
    if values.get("VSS_short", "0") != "0":
        problems.append("VSS has short straps: the text names only VDD pieces")

# Views tables: the run's own, or an earlier run's named as such
source = values if "model_result_slow_1p08V_125C" in values else views_values
source_run = run if source is values else views_run
views_built = source is not None
if not views_built:
    problems.append(f"no views figures for the derate and model tables: make views{v['make_level']} has not run"
                    .replace("\x00", " "))
    source = {}
    source_run = run
v["views_run"] = source_run
derate_rows = []
model_rows = []
for corner, label in corners:
    derate_rows.append(f"   {label:<21} {source.get(f'derate_setup_{corner}', '?'):<9} "
                       f"{source.get(f'derate_hold_{corner}', '?'):<9} {source.get(f'derate_late_{corner}', '?'):<12} "
                       f"{source.get(f'derate_early_{corner}', '?')}")
    model_rows.append(f"   {label:<21} {source.get(f'model_figures_{corner}', '?'):<8} "
                      f"{source.get(f'model_setup_{corner}', '?'):<9} {source.get(f'model_hold_{corner}', '?'):<9} "
                      f"{source.get(f'model_late_{corner}', '?'):<9} {source.get(f'model_early_{corner}', '?'):<9} "
                      f"{source.get(f'model_result_{corner}', 'fails' if views_built else '?')}")
v["derate_table"] = f""".. table:: What the block's 5% derates add to its flat port timing, {source_run} (largest change, ns)

   ===================== ========= ========= ============ ============
   Corner                Setup     Hold      Late         Early
   ===================== ========= ========= ============ ============
{chr(10).join(derate_rows)}
   ===================== ========= ========= ============ ============

The largest setup change is on ``{source.get('derate_setup_port', '?')}``, the largest hold change on
``{source.get('derate_hold_port', '?')}`` and the largest clock-to-output change on ``{source.get('derate_late_port', '?')}``.
The clock-to-output changes are what the chip's own 5% on the instance gives
back. The setup and hold changes are not."""

largest = None
for check in ("setup", "hold", "late", "early"):
    for corner, _ in corners:
        key = f"model_{check}_{corner}"
        if key in source and (largest is None or abs(float(source[key])) > abs(float(source[largest[0]]))):
            largest = (key, check, corner)
kinds = {"setup": "setup", "hold": "hold", "late": "late clock-to-output", "early": "early clock-to-output"}
largest_text = ""
if largest:
    largest_text = (f" The largest, {kinds[largest[1]]}, is on "
                    f"``{source.get(f'model_{largest[1]}_port_{largest[2]}', '?')}``.")
v["model_table"] = f""".. table:: Model against the flat block, {source_run} (model minus block, ns)

   ===================== ======== ========= ========= ========= ========= ==========
   Corner                Figures  Setup     Hold      Late      Early     Result
   ===================== ======== ========= ========= ========= ========= ==========
{chr(10).join(model_rows)}
   ===================== ======== ========= ========= ========= ========= ==========

Each column gives the largest difference of its kind.{largest_text} Runs 12
and 13 failed this check at the slow corner (0.068 and 0.077 ns) on inputs
with long port nets, ``scan_in[4]`` worst (its buffer stood 1.4 mm from its
pin, 0.25 pF of wire), where the slew at the pin is a ramp in the model and
the driver's waveform through the wire in the block. With each port's buffer
at its pin (see Outline, pins and layers) the slow model of {source_run} gives
``scan_in[4]`` {source.get('model_cap_scan_in[4]', '?')} fF, and the difference is gone. The model carries no
on-chip variation, so the chip still closes hold at the SRP's inputs with the
margin of the derate table above."""
if not views_built:
    v["views_parasitics_sentence"] = (f"The views of {run} were not built, so their parasitics were not compared"
                                      " with sign-off's extraction.")
elif source.get("views_spef_signoff") == "yes":
    v["views_parasitics_sentence"] = f"The {source_run} views were written from sign-off's extraction."
else:
    v["views_parasitics_sentence"] = f"The {source_run} views were not written from sign-off's extraction."
    problems.append(f"the {source_run} views' SPEF is not sign-off's")
v["views_note"] = ""
if not views_built:
    v["views_note"] = (f" The views of {run} were not built for these notes, so the two tables of the timing"
                       " models and the model figures beside them are left open (``?``).")
elif source_run != run:
    v["views_note"] = (f" The views of {run} were not built for these notes, so the two tables of the"
                       f" timing models and the model figures beside them are still those of {source_run}'s"
                       f" views, and they name it.")
    problems.append(f"derate and model tables, the model's scan_in[4] capacitance and the views' parasitics "
                    f"sentence are {source_run}'s, since the views of {run} are not built")

try:
    text = (here / "integration.rst.tmpl").read_text().format(**v)
except KeyError as error:
    problems.append(f"template value {error} is missing")
    text = None
if text is not None:
    import textwrap
    # Keep run and release names and make commands on one line
    for name in {run, source_run or run, f"release {release}", "``make signoff", "``make views"}:
        text = text.replace(name, name.replace(" ", "\x00"))
    blocks = text.split("\n\n")
    for index, block in enumerate(blocks):
        lines = block.split("\n")
        prose = all(line and not line.startswith((" ", "..", "- ")) and not re.fullmatch(r"[=#-]+", line)
                    for line in lines)
        ragged = any(len(line) > 79 for line in lines) or any(len(line) < 45 for line in lines[:-1])
        if prose and ragged and len(lines) > 1 or prose and len(lines) == 1 and len(lines[0]) > 79:
            blocks[index] = textwrap.fill(" ".join(lines), 78, break_on_hyphens=False, break_long_words=False)

        # List items that a longer value pushed past the line
        if lines[0].startswith("- ") and all(line.startswith(("- ", "  ")) for line in lines):
            items = []
            for line in lines:
                if line.startswith("- "):
                    items.append([])
                items[-1].append(line)
            blocks[index] = "\n".join(
                textwrap.fill(" ".join(line.strip() for line in item)[2:], 78, initial_indent="- ",
                              subsequent_indent="  ", break_on_hyphens=False, break_long_words=False)
                if any(len(line) > 79 for line in item) else "\n".join(item) for item in items)
    text = "\n".join(line.rstrip() for line in "\n\n".join(blocks).split("\n")).replace("\x00", " ")
    output.write_text(text)
    print(f"fill: wrote {output}")
for problem in problems:
    print(f"fill: CHECK {problem}")
sys.exit(1 if text is None or problems else 0)
