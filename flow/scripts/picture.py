# Layout picture from a DEF
import collections
import os
import re
import sys

import pya

definition = os.environ["PICTURE_DEF"]
image = os.environ["PICTURE_PNG"]
lefs = os.environ["PICTURE_LEFS"].split()
width, height = (int(side) for side in (os.environ.get("PICTURE_SIZE") or "1000x1900").split("x"))
by_unit = os.environ.get("PICTURE_UNITS", "0") not in ("", "0")
# A window in um ("left bottom right top") draws that part of the die with every routing layer, and the cells
# and nets named in PICTURE_MARK in red; without it the whole die is drawn.
window = os.environ.get("PICTURE_WINDOW", "").split()
marked = set(os.environ.get("PICTURE_MARK", "").split())
if window and (len(window) != 4 or by_unit):
    print("picture: ERROR, PICTURE_WINDOW takes four numbers in um and is not drawn by unit")
    sys.exit(1)
window = pya.DBox(*(float(value) for value in window)) if window else None
print(f"picture: {definition} -> {image}{', cells by unit, no routing' if by_unit else ''}"
      f"{f', window {window}, marked {sorted(marked)}' if window else ''}")

# Cell and macro sizes from the LEFs
sizes = {}
blocks = set()
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"] and master:
            blocks.add(master)

# Placed components, die and connectivity from the DEF
# For the unit picture the fill and tap cells are left out, and of each net only the pins before its '+'.
def_units = 1000
die = None
components = []
nets = []
section = None
pins = None
placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
connection = re.compile(r"\( (\S+) (\S+) \)")
for line in open(definition):
    if line.startswith("UNITS DISTANCE MICRONS"):
        def_units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = pya.DBox(*(number / def_units for number in numbers[:4]))
    elif line.startswith(("COMPONENTS", "NETS")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
        pins = None
    elif section == "COMPONENTS":
        match = placed.match(line)
        if match and match.group(2) in sizes and not (by_unit and match.group(2).startswith(("FILLER", "TAPCELL"))):
            name = match.group(1).replace("\\", "")
            x = int(match.group(3)) / def_units
            y = int(match.group(4)) / def_units
            components.append((name, match.group(2), x, y, match.group(5)))
    elif section == "NETS" and by_unit:
        if line.startswith("    - "):
            pins = []
            nets.append(pins)
            line = line.strip()[2:].partition(" ")[2]
        if pins is None:
            continue
        head, plus, _ = line.partition("+")
        pins.extend((inst.replace("\\", ""), pin) for inst, pin in connection.findall(head))
        if plus:
            pins = None
print(f"picture: {len(components)} placed cells and macros, {len(nets)} nets read")


# Box of a placed component in um
def component_box(master, x, y, orientation):
    cell_width, cell_height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    return pya.DBox(x, y, x + cell_width, y + cell_height)


view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")

if not by_unit:
    # Read the DEF with the technology, cell and macro LEFs
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    if window:
        options.lefdef_config.net_property_name = "NET"
    layout = pya.Layout()
    layout.read(definition, options)
    top = layout.top_cell()

    # Draw cell and macro boxes from the placed components, marked cells on a layer of their own
    cell_layer = layout.layer(pya.LayerInfo(201, 0, "CELLS"))
    macro_layer = layout.layer(pya.LayerInfo(200, 0, "MACRO"))
    mark_layer = layout.layer(pya.LayerInfo(202, 0, "MARK"))
    found = set()
    for name, master, x, y, orientation in components:
        layer = mark_layer if name in marked else macro_layer if master in blocks else cell_layer
        found.update({name} & marked)
        top.shapes(layer).insert(component_box(master, x, y, orientation).to_itype(layout.dbu))
    top.flatten(True)

    # Wires of the marked nets inside the window go onto the mark layer too
    if window:
        for index in list(layout.layer_indexes()):
            info = layout.get_info(index)
            if not re.fullmatch(r"(M|V)\d+", info.name or ""):
                continue
            for shape in top.shapes(index).each_touching(window.to_itype(layout.dbu)):
                net = layout.properties(shape.prop_id) if shape.prop_id else []
                names = {str(value) for key, value in net if str(key) == "NET"}
                if names & marked:
                    found.update(names & marked)
                    top.shapes(mark_layer).insert(shape.polygon)
        if found != marked:
            print(f"picture: ERROR, not in the DEF or not in the window: {sorted(marked - found)}")
            sys.exit(1)

    # Show macros, cell outlines, supply straps and pins; in a window every routing layer, the marks on top
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {"MACRO": 0x8080ff, "CELLS": 0x707070, "OUTLINE": 0x000000, "M4": 0xd08000, "M5": 0x00a000, "M6": 0xc00000}
    if window:
        styles = {"CELLS": 0x909090, "OUTLINE": 0x606060, "M1": 0xa8b8e8, "M2": 0xa8d8d8, "M3": 0xc8d8a0,
                  "M4": 0xe8c898, "M5": 0xa8d8a8, "M6": 0xd8b0d8, "M7": 0xc8b8a8, "MARK": 0xe00000}
    for index in sorted(layout.layer_indexes(), key=lambda index: layout.get_info(index).name == "MARK"):
        info = layout.get_info(index)
        name = info.name.split(".")[0]
        if name not in styles or info.name.endswith(".LABEL") or (name == "MARK" and not window):
            continue
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = styles[name]
        node.frame_color = styles[name]
        node.dither_pattern = 1 if name in ("OUTLINE", "CELLS") or (window and name != "MARK") else 0
        view.insert_layer(view.end_layers(), node)
else:
    # Units in legend order, with their colours
    unit_styles = [
        ("tile", "Tiles", 0xb8cce4),
        ("level2", "Level-2 memories", 0xd9c8ec),
        ("level3", "Level-3 memories", 0x9b7fc4),
        ("sample", "Sample fan-out", 0xf07f1a),
        ("control", "Core control", 0x8c564b),
        ("join", "Join and drain", 0x2e9e3e),
        ("fold", "Fold channels", 0x00838f),
        ("egress", "Egress", 0xd62728),
        ("fabric", "AHB and CDC", 0xc2188b),
        ("clock", "Clock tree", 0x303030),
        ("other", "Unassigned", 0xa8a8a8),
    ]
    hierarchy_units = {
        "u_sample_fanout": "sample",
        "u_integ_ctrl": "control",
        "u_core_reset": "control",
        "u_cascade": "join",
        "u_egress_arb": "egress",
        "u_ahb_regs": "fabric",
        "u_cfg_cdc": "fabric",
        "u_fabric_reset": "fabric",
    }
    clock_names = re.compile(r"^(clkbuf|clkload|clock_delay|free_clock|gate_clock|top_clock|tile_clock|memory_clock|u_\w+_gate\b)")

    # Label macros by role and cells by the unit in their hierarchical name
    unit_of = {}
    for name, master, x, y, orientation in components:
        if master in blocks:
            unit_of[name] = "level2" if "u_level2" in name else "level3" if "u_level3" in name else "tile"
        elif clock_names.match(name):
            unit_of[name] = "clock"
        elif ".gen_channel[" in name and name.startswith("u_cascade."):
            unit_of[name] = "fold"
        elif name.split(".")[0] in hierarchy_units:
            unit_of[name] = hierarchy_units[name.split(".")[0]]
    print(f"picture: {len(unit_of)} of {len(components)} components labelled by name")

    # Neighbours over signal nets
    # Scan, clock and scan-enable pins are left out because the chains are stitched by location across units,
    # and so are wide nets, macro pins and clock cells, so that a label spreads only along the logic.
    placed_names = {name for name, *_ in components}
    neighbours = collections.defaultdict(set)
    for pins in nets:
        members = [inst for inst, pin in pins
                   if pin not in ("SI", "SE", "CLK") and inst in placed_names
                   and unit_of.get(inst) not in ("tile", "level2", "level3", "clock")]
        if 2 <= len(members) <= 40:
            for inst in members:
                neighbours[inst].update(members)

    # Spread the labels a ring at a time, each unlabelled cell taking the most common label of its neighbours
    rounds = 0
    while True:
        found = {}
        for name in neighbours:
            if name in unit_of:
                continue
            votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        unit_of.update(found)
        rounds += 1
    counts = collections.Counter(unit_of.get(name, "other") for name, *_ in components)
    print(f"picture: labels spread in {rounds} rounds; " + ", ".join(f"{unit} {counts[unit]}" for unit, *_ in unit_styles))

    # Stop if the names no longer carry the units
    if counts["other"] > len(components) / 10:
        print(f"picture: ERROR, {counts['other']} of {len(components)} components have no unit")
        sys.exit(1)

    # Draw every component on its unit's layer, the die outline and the legend below the die
    layout = pya.Layout()
    layout.dbu = 1 / def_units
    top = layout.create_cell("UNITS")
    layers = {unit: layout.layer(pya.LayerInfo(300 + index, 0, unit)) for index, (unit, *_) in enumerate(unit_styles)}
    outline_layer = layout.layer(pya.LayerInfo(299, 0, "OUTLINE"))
    text_layer = layout.layer(pya.LayerInfo(298, 0, "TEXT"))
    for name, master, x, y, orientation in components:
        box = component_box(master, x, y, orientation)
        top.shapes(layers[unit_of.get(name, "other")]).insert(box.to_itype(layout.dbu))
    top.shapes(outline_layer).insert(pya.DPath([die.p1, pya.DPoint(die.left, die.top), die.p2,
                                                pya.DPoint(die.right, die.bottom), die.p1], 0.6).to_itype(layout.dbu))

    # Lay out the legend in rows of four under the die, text as polygons so that it scales with the picture
    generator = pya.TextGenerator.default_generator()
    text_height = die.width() / 60
    column_width = die.width() / 4
    for index, (unit, label, colour) in enumerate(unit_styles):
        left = die.left + (index % 4) * column_width
        bottom = die.bottom - (index // 4 + 1) * 2.0 * text_height
        swatch = pya.DBox(left, bottom, left + 1.6 * text_height, bottom + text_height)
        top.shapes(layers[unit]).insert(swatch.to_itype(layout.dbu))
        text = generator.text(label, layout.dbu, text_height / generator.dheight())
        text.move(pya.DVector(left + 2.2 * text_height, bottom).to_itype(layout.dbu))
        top.shapes(text_layer).insert(text)

    # Show the unit layers filled, the macros framed, without grid or scale bar
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    frames = {"tile": 0x355c8c, "level2": 0x5e4a8a, "level3": 0x5e4a8a}
    colours = [(layers[unit], colour, frames.get(unit, colour)) for unit, _, colour in unit_styles]
    colours += [(outline_layer, 0x000000, 0x000000), (text_layer, 0x000000, 0x000000)]
    for layer, fill, frame in colours:
        info = layout.get_info(layer)
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

view.max_hier()
if window:
    view.zoom_box(window)
else:
    view.zoom_fit()
view.save_image(image, width, height)
print("picture: done")
