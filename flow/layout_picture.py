#!/usr/bin/env python3
"""Draw the floorplan, the clock tree or the spare cell islands of a block from its DEF.

Generates doc/images/layout.png and doc/images/clock_tree.png through the picture-final target.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_KINDS = [("fakeram", "sram"), ("fakeregfile", "regfile"), ("d2d_phy", "phy")]
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILLER = re.compile(r"^(FILLER|DECAP)")

# fill, frame and dither pattern (0 solid, 1 hollow), in drawing order
FLOORPLAN_STYLE = [
    ("cells", 0xa8a8a8, 0xa8a8a8, 0),
    ("halo", 0xf2a0a0, 0xd32f2f, 0),
    ("sram", 0x1f4e9a, 0x0d2a5c, 0),
    ("regfile", 0x4f8fd6, 0x1f4e9a, 0),
    ("phy", 0xef8f1c, 0x8a4b00, 0),
    ("grid", 0x5aa05e, 0x5aa05e, 0),
    ("die", 0x000000, 0x000000, 1),
]
CLOCK_STYLE = [
    ("cells", 0xd8d8d8, 0xd8d8d8, 0),
    ("sram", 0xffffff, 0x7a7a7a, 1),
    ("regfile", 0xffffff, 0x7a7a7a, 1),
    ("phy", 0xffffff, 0x7a7a7a, 1),
    ("clock wires", 0xc62828, 0xc62828, 0),
    ("clock cells", 0x4a148c, 0x4a148c, 0),
    ("die", 0x000000, 0x000000, 1),
]
SPARE_STYLE = [
    ("cells", 0xd8d8d8, 0xd8d8d8, 0),
    ("sram", 0xffffff, 0x7a7a7a, 1),
    ("regfile", 0xffffff, 0x7a7a7a, 1),
    ("phy", 0xffffff, 0x7a7a7a, 1),
    ("spare cells", 0xd32f2f, 0xd32f2f, 0),
    ("die", 0x000000, 0x000000, 1),
]
SPARE = re.compile(r"^spare_")


def clock_nets(def_file):
    # nets that the tree builder marked as clock nets, and the cells that drive them
    nets = set()
    drivers = set()
    text = open(def_file).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no NETS section" % def_file)
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        body = entry.group(2)
        if not re.search(r"\+ USE CLOCK\b", body):
            continue
        nets.add(entry.group(1).replace("\\", ""))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if pin in ("Y", "GCLK"):
                drivers.add(instance.replace("\\", ""))
    return nets, drivers


def read_def(def_file, lef_files, with_nets):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (100/0)"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK (101/0)"
    config.produce_regions = False
    config.produce_via_geometry = False
    if with_nets:
        config.net_property_name = "net"
        config.instance_property_name = "instance"
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def picture_regions(layout, view, def_file):
    top = layout.top_cell()
    regions = {name: db.Region() for name, *_ in FLOORPLAN_STYLE + CLOCK_STYLE + SPARE_STYLE}
    regions["die"].insert(top.bbox())
    clocks, drivers = clock_nets(def_file) if view == "clock" else (set(), set())

    for instance in top.each_inst():
        master = instance.cell.name
        kind = next((kind for prefix, kind in MACRO_KINDS if master.startswith(prefix)), None)
        if kind is None and STD_CELL.search(master) and not FILLER.match(master):
            kind = "cells"
            if drivers and instance.property("instance") in drivers:
                kind = "clock cells"
            elif view == "spares" and SPARE.match(instance.property("instance") or ""):
                kind = "spare cells"
        if kind is None:
            continue
        regions[kind].insert(instance.bbox())
        if kind in ("clock cells", "spare cells"):
            regions["cells"].insert(instance.bbox())

    # the halo is the placement blockage round the PHY, less the PHY itself
    blockage = db.Region(top.begin_shapes_rec(layout.find_layer(db.LayerInfo(101, 0))))
    regions["halo"] = blockage - regions["phy"]

    # upper supply mesh, drawn as centre lines over the macros; its gap over the PHY is the
    # opening for the PHY's supply bumps
    line = int(round(0.3 / layout.dbu))
    for index in layout.layer_indexes():
        if layout.get_info(index).name not in ("M8", "M9"):
            continue
        for polygon in db.Region(top.shapes(index)).each():
            box = polygon.bbox()
            if box.width() > box.height():
                centre = box.center().y
                regions["grid"].insert(db.Box(box.left, centre - line // 2, box.right, centre + line // 2))
            else:
                centre = box.center().x
                regions["grid"].insert(db.Box(centre - line // 2, box.bottom, centre + line // 2, box.top))

    if view == "clock":
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if not re.fullmatch(r"M\d", info.name or ""):
                continue
            for shape in top.shapes(index).each():
                if shape.property("net") in clocks:
                    regions["clock wires"].insert(shape.polygon)
    return regions


def draw(regions, style, dbu, width, out_file):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = dbu
    cell = layout.create_cell("picture")
    for number, (name, fill, frame, dither) in enumerate(style, start=1):
        cell.shapes(layout.layer(number, 0)).insert(regions[name].merged())
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.select_cell(cell.cell_index(), index)
    view.max_hier()
    box = cell.dbbox()
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(out_file, width, height, 0, 3, 0, box, False)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--view", choices=["floorplan", "clock", "spares"], required=True)
    parser.add_argument("--width", type=int, default=320)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.view in ("clock", "spares"))
    regions = picture_regions(layout, args.view, args.def_file)
    missing = [name for name in ("cells", "sram", "regfile", "phy", "halo", "grid") if regions[name].is_empty()]
    if args.view == "clock":
        missing += [name for name in ("clock wires", "clock cells") if regions[name].is_empty()]
    if args.view == "spares" and regions["spare cells"].is_empty():
        missing.append("spare cells")
    if missing:
        print("layout_picture: nothing to draw for %s" % ", ".join(missing))
        return 1
    style = {"floorplan": FLOORPLAN_STYLE, "clock": CLOCK_STYLE, "spares": SPARE_STYLE}[args.view]
    draw(regions, style, layout.dbu, args.width, args.out)
    print("layout_picture: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
