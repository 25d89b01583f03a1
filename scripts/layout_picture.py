# Placement or routing picture from a DEF, rendered by KLayout:
# klayout -zz -r scripts/layout_picture.py -rd layout=X.def -rd lefs="TECH CELLS MACROS" -rd out=X.png -rd width=600 -rd height=760 [-rd wires=1] [-rd units=1]
import collections
import re
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
index = view.load_layout(layout, options, True)
design = view.cellview(index).layout()
top = view.cellview(index).cell

by_unit = "units" in globals() and units == "1"
unit_colors = {
    "u_sample_in": 0x1f77b4,
    "g_bank[*]": 0x17becf,
    "u_cluster_queue": 0x9467bd,
    "u_window_expander": 0xff00ff,
    "u_coverage": 0xd62728,
    "u_address_gen": 0xff7f0e,
    "u_crossbar": 0x2ca02c,
    "u_packer": 0xbcbd22,
    "u_out_fifo": 0x8c564b,
    "u_ring_node": 0x393b79,
    "top level": 0x000000,
    "clock tree": 0xb0b0b0,
    "unassigned": 0xffff00,
}
clock_tree = re.compile(r"^(clkbuf|clkload|delaybuf|sram_clock_buf|sram_trim_buf|ring_trim_buf|clock_root_buf|clock_mux_buf|register_root_delay_buf|hung_register_buf)")


# Unit from the instance name, or None for cells that synthesis and repair named by number
def unit_of(name):
    if clock_tree.match(name):
        return "clock tree"
    if name.startswith("g_bank["):
        return "g_bank[*]"
    head = name.split(".")[0]
    if head.startswith(("u_clock_mux", "u_reset_sync")):
        return "top level"
    if head in unit_colors:
        return head
    return None


# Unnamed cells take the most common unit among the cells that share a net
# with them, round by round outwards from the named ones. Nets with more than
# 32 pins (enables, resets, scan enable) would pull cells across units and are
# left out, as are clock tree cells as voters.
def units_by_net(names):
    with open(layout) as text:
        nets = text.read().split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    neighbours = collections.defaultdict(list)
    for record in nets.split(";"):
        pins = re.findall(r"\( (\S+) \S+ \)", record.split(" + ", 1)[0])
        pins = [pin.replace("\\", "") for pin in pins if pin != "PIN"]
        if len(pins) > 32:
            continue
        for pin in pins:
            neighbours[pin].extend(other for other in pins if other != pin)
    labels = {name: unit_of(name) for name in names}
    pending = {name for name, unit in labels.items() if unit is None}
    while pending:
        updates = {}
        for name in pending:
            votes = collections.Counter(labels.get(other) for other in neighbours[name])
            votes.pop(None, None)
            votes.pop("clock tree", None)
            if votes:
                updates[name] = votes.most_common(1)[0][0]
        if not updates:
            break
        labels.update(updates)
        pending -= updates.keys()
    for name in pending:
        labels[name] = "unassigned"
    return labels


# Instance boxes on layers of their own: macros, standard cells
macros = design.layer(pya.LayerInfo(1000, 0, "macros"))
cells = design.layer(pya.LayerInfo(1001, 0, "cells"))
placed = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_"):
        top.shapes(macros).insert(instance.bbox())
    elif name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
        placed.append((str(instance.property(1)).replace("\\", ""), instance.bbox()))
if by_unit:
    labels = units_by_net([name for name, box in placed])
    unit_layers = {unit: design.layer(pya.LayerInfo(1002 + index, 0, unit)) for index, unit in enumerate(unit_colors)}
    statistics = collections.defaultdict(list)
    for name, box in placed:
        top.shapes(unit_layers[labels[name]]).insert(box)
        statistics[labels[name]].append(box.center())
else:
    for name, box in placed:
        top.shapes(cells).insert(box)
top.clear_insts()

# Cell count and the middle 80% of each unit's cells in x and y
if by_unit:
    scale = design.dbu
    print(f"{'unit':20} {'cells':>6} {'x from':>7} {'x to':>7} {'y from':>7} {'y to':>7}")
    for unit in unit_colors:
        points = statistics.get(unit, [])
        if not points:
            continue
        xs = sorted(point.x * scale for point in points)
        ys = sorted(point.y * scale for point in points)
        low = len(points) // 10
        high = max(low, len(points) * 9 // 10 - 1)
        print(f"{unit:20} {len(points):6d} {xs[low]:7.0f} {xs[high]:7.0f} {ys[low]:7.0f} {ys[high]:7.0f}")

# Legend to the right of the die
if by_unit:
    die = top.bbox()
    step = die.height() // 24
    x = die.right + step
    legend = design.layer(pya.LayerInfo(1100, 0, "legend"))
    for row, unit in enumerate(unit_colors):
        y = die.top - (row + 1) * step
        top.shapes(unit_layers[unit]).insert(pya.Box(x, y, x + step * 6 // 10, y + step * 6 // 10))
        label = pya.Text(f"{unit} ({len(statistics.get(unit, [])):,})", pya.Trans(x + step, y))
        label.size = step // 2
        top.shapes(legend).insert(label)
view.add_missing_layers()

# Keep only the die outline, the instance boxes and the signal pins
colors = {"macros": 0x8898a8, "cells": 0x2050b0, "OUTLINE": 0x000000, "legend": 0x000000}
if by_unit:
    colors.update(unit_colors)
if "wires" in globals() and wires == "1":
    colors.update({"Metal2": 0xe0a0a0, "Metal3": 0xa0d0a0, "Metal4": 0xa0b0e0, "Metal5": 0xd8c080})
for index in design.layer_indexes():
    name = design.get_info(index).name
    if name not in colors and not (name.endswith(".PIN") and not name.startswith("TopMetal")):
        design.clear_layer(index)

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    color = colors.get(name, 0xd02020)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true" if by_unit else "false")
view.set_config("text-font", "2")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
if by_unit:
    view.zoom_box(pya.DBox(die.left, die.bottom, x + 13 * step, die.top).enlarged(step / 2) * design.dbu)
view.save_image(out, int(width), int(height))
