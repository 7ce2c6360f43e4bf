#!/usr/bin/env python3
"""Final GDS from the routed DEF, the kit's cell layouts, the seal ring and metal fill."""

import argparse
import os
import pathlib
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from utilization import read_settings  # noqa: E402

# Metal fill squares by layer: GDS layer, fill datatype, square size, gap to
# the next square and keep-out from other shapes of the layer, all in um. The
# squares cover about half of the free area that they land in, so that no
# window gets near the kit's maximum densities.
FILL = {
    "Metal1": (8, 22, 5.0, 2.0, 1.2),
    "Metal2": (10, 22, 5.0, 2.0, 1.2),
    "Metal3": (30, 22, 5.0, 2.0, 1.2),
    "Metal4": (50, 22, 5.0, 2.0, 1.2),
    "Metal5": (67, 22, 5.0, 2.0, 1.2),
    "TopMetal1": (126, 22, 10.0, 4.0, 3.0),
    "TopMetal2": (134, 22, 10.0, 4.0, 3.0),
}

# A second pass fills the gaps that the routing leaves between the first
# pass's squares with smaller ones: GDS layer, fill datatype, square size,
# gap and keep-out (Metal fill: width 1.0 to 5.0 um, space 0.42 um). It
# lifts the 800 um windows over logic and the small SRAMs on the routing
# layers, whose minimum is 25%.
GAP_FILL = {
    "Metal2": (10, 22, 2.0, 0.6, 0.6),
    "Metal3": (30, 22, 2.0, 0.6, 0.6),
    "Metal4": (50, 22, 2.0, 0.6, 0.6),
}

# Instances whose whole outline keeps fill away, by layer. On the metals,
# pads and the seal ring are read by their shapes, so metal fill also lands
# in the free parts of the pad ring (the I/O fillers carry no Metal2).
BLOCKING = {
    "Metal1": ("cell", "macro"),
    "Metal2": ("macro",),
    "Metal3": ("macro",),
    "Metal4": ("macro",),
    "Metal5": (),
    "TopMetal1": (),
    "TopMetal2": (),
    # The pads' diffusion, wells and contacts leave little room, and their
    # contact arrays made reading them by shape far too slow
    "Active": ("cell", "macro", "pad"),
}

# Drawn shapes, pins, obstructions and no-fill marks keep fill away
KEEP_OUT_DATATYPES = (0, 2, 4, 23)

# Active fill: a GatPoly square with an Activ square centred in it, on one
# grid, so that both layers reach the kit's minimum global densities (35%
# Activ, 15% GatPoly) where the die has no cells: the notch, the halos and
# the margins around the core and the pad ring. Sizes keep the fill rules:
# Activ square 3.9 um (1.0 to 5.0), Activ space 1.3 um (0.42), GatPoly
# square 4.3 um (0.7 to 5.0), GatPoly space 0.9 um (0.8), GatPoly over
# Activ 0.2 um (0.18).
ACTIVE_PITCH = 5.2
ACTIVE_POLY = (5, 22, 4.3)
ACTIVE_ACTIV = (1, 22, 3.9)
# GatPoly filler keeps 1.1 um from Activ, GatPoly, Cont, pSD, nSD:block,
# SalBlock, NWell, nBuLay and TRANS, and Activ filler keeps 1.1 um from
# Cont and GatPoly, 1.0 um from NWell and TRANS: the layers' drawn shapes
# keep 1.2 um.
ACTIVE_KEEP_OUT_LAYERS = (1, 5, 6, 7, 14, 28, 31, 32, 26, 44, 46)
ACTIVE_KEEP_OUT = 1.2
# Their block marks (nSD, nBuLay and PWell:block) keep fill away too
ACTIVE_KEEP_OUT_DATATYPES = KEEP_OUT_DATATYPES + (21,)
# Cells' NWell reaches 0.39 um beyond their outline, so outlines keep 2.0 um
ACTIVE_OUTLINE_KEEP_OUT = 2.0


def read_design(def_file, map_file, lefs, cell_gds):
    """The DEF with every cell taken from its GDS instead of its LEF."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Never draw a macro from its LEF, so each instance waits for its GDS
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    for path in cell_gds:
        layout.read(path)

    # The kit's libraries bring cells that the design never uses
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.is_ghost_cell()]
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    return layout, top, ghosts, empty


def add_seal_ring(layout, top, seal_gds):
    before = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(seal_gds)
    for cell in layout.top_cells():
        if cell.cell_index() not in before and cell.cell_index() != top.cell_index():
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))


class FillReceiver(db.TileOutputReceiver):
    """Keeps the squares of a tile that stay clear of the taken area.

    Each kept square goes on the first layer at full size, and on every
    further layer shrunk by that layer's inset, centred in it.
    """

    def __init__(self, cell, layers, size, pitch):
        self.cell = cell
        self.layers = layers  # (layer index, inset in dbu)
        self.size = size
        self.pitch = pitch
        self.count = 0

    def put(self, ix, iy, tile, taken, dbu, clip):
        squares = db.Region()
        left = tile.left + (self.pitch - self.size) // 2
        bottom = tile.bottom + (self.pitch - self.size) // 2
        for column in range(tile.width() // self.pitch):
            for row in range(tile.height() // self.pitch):
                x = left + column * self.pitch
                y = bottom + row * self.pitch
                squares.insert(db.Box(x, y, x + self.size, y + self.size))
        kept = squares.not_interacting(taken)
        for layer, inset in self.layers:
            self.cell.shapes(layer).insert(kept.sized(-inset) if inset else kept)
        self.count += kept.count()


def instance_outlines(top):
    """Outlines and cell indices of the standard cells, macros and pads."""
    outlines = {kind: db.Region() for kind in ("cell", "macro", "pad")}
    members = {kind: set() for kind in outlines}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("RM_IHPSG13"):
            kind = "macro"
        elif name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            kind = "pad"
        elif name.startswith("sg13g2_"):
            kind = "cell"
        else:
            continue
        outlines[kind].insert(instance.bbox())
        members[kind].add(instance.cell.cell_index())
    for region in outlines.values():
        region.merge()
    return outlines, members


def run_fill(layout, top, region_box, threads, name, receiver, blocking, outline_keep_out,
             keep_out_layers, keep_out, datatypes=KEEP_OUT_DATATYPES):
    """Squares wherever the blocking outlines and the keep-out layers leave room."""
    dbu = layout.dbu
    outlines, members = instance_outlines.cache
    processor = db.TilingProcessor()
    processor.frame = region_box.to_dtype(dbu)
    processor.dbu = dbu
    processor.threads = threads
    # Tiles are a whole number of squares wide, so squares line up across tiles
    processor.tile_size(receiver.pitch * 40 * dbu, receiver.pitch * 40 * dbu)
    processor.tile_origin(region_box.left * dbu, region_box.bottom * dbu)
    # Each tile reads the shapes up to the keep-out beyond its edge, or a
    # wire just across a tile line would go unseen by the squares next to it
    processor.tile_border(outline_keep_out, outline_keep_out)
    placed = db.Region()
    placed_cells = set()
    for kind in blocking:
        placed += outlines[kind]
        placed_cells |= members[kind]
    placed.merge()
    processor.input("placed", placed)
    terms = ["placed.sized(outline_keep_out)"]
    for number in keep_out_layers:
        for datatype in datatypes:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(list(placed_cells))
            processor.input(f"drawn_{number}_{datatype}", shapes)
            terms.append(f"drawn_{number}_{datatype}.sized(keep_out)")
    # Outside the fill frame counts as taken, so no square crosses it
    terms.append("(_tile - _frame).sized(keep_out)")
    processor.output("taken", receiver)
    processor.var("keep_out", int(round(keep_out / dbu)))
    processor.var("outline_keep_out", int(round(outline_keep_out / dbu)))
    processor.queue(f"_output(taken, ({' + '.join(terms)}) & _tile.sized(outline_keep_out), false)")
    processor.execute(f"fill {name}")
    top.insert(db.CellInstArray(receiver.cell.cell_index(), db.Trans()))
    return receiver.count


def add_fill(layout, top, region_box, threads):
    """Metal squares on each metal, then Active fill, wherever there is room."""
    dbu = layout.dbu
    counts = {}
    # Standard cells keep fill off their whole outline on Metal1, where
    # their rails and pins leave no room for a square, and macros on
    # Metal1 to Metal4, which they fill themselves. Everything else, vias,
    # pads and the seal ring included, is read by its shapes.
    instance_outlines.cache = instance_outlines(top)

    for name, (number, datatype, size, gap, keep_out) in FILL.items():
        cell = layout.create_cell(f"fill_{name}")
        pitch = int(round((size + gap) / dbu))
        receiver = FillReceiver(cell, [(layout.layer(number, datatype), 0)], int(round(size / dbu)), pitch)
        keep_out_layers = [number] + ([160] if name.startswith(("Metal", "TopMetal")) else [])
        counts[name] = run_fill(layout, top, region_box, threads, name, receiver, BLOCKING[name],
                                keep_out, keep_out_layers, keep_out)
        print(f"fill {name}: {counts[name]} squares", flush=True)

    # The first pass's squares are read too, so that the gap squares keep
    # their space to them
    for name, (number, datatype, size, gap, keep_out) in GAP_FILL.items():
        cell = layout.create_cell(f"fill_gap_{name}")
        pitch = int(round((size + gap) / dbu))
        receiver = FillReceiver(cell, [(layout.layer(number, datatype), 0)], int(round(size / dbu)), pitch)
        counts[f"gap {name}"] = run_fill(layout, top, region_box, threads, f"gap {name}", receiver,
                                         BLOCKING[name], keep_out, [number, 160], keep_out,
                                         KEEP_OUT_DATATYPES + (datatype,))
        print(f"fill gaps {name}: {counts[f'gap {name}']} squares", flush=True)

    cell = layout.create_cell("fill_Active")
    poly_number, poly_datatype, poly_size = ACTIVE_POLY
    activ_number, activ_datatype, activ_size = ACTIVE_ACTIV
    inset = int(round((poly_size - activ_size) / 2 / dbu))
    receiver = FillReceiver(cell, [(layout.layer(poly_number, poly_datatype), 0),
                                   (layout.layer(activ_number, activ_datatype), inset)],
                            int(round(poly_size / dbu)), int(round(ACTIVE_PITCH / dbu)))
    counts["Active"] = run_fill(layout, top, region_box, threads, "Active", receiver, BLOCKING["Active"],
                                ACTIVE_OUTLINE_KEEP_OUT, ACTIVE_KEEP_OUT_LAYERS, ACTIVE_KEEP_OUT,
                                ACTIVE_KEEP_OUT_DATATYPES)
    print(f"fill Active: {counts['Active']} squares", flush=True)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--seal", help="GDS of the seal ring, placed at the origin")
    parser.add_argument("--no-fill", action="store_true")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    value, split, _ = read_settings()
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    sram_dir = pathlib.Path(value("sram_dir"))
    cell_gds = [platform / "gds" / "sg13g2_stdcell.gds",
                platform / "gds" / "sg13g2_io.gds",
                platform / "gds" / "bondpad_70x70.gds"]
    cell_gds += [sram_dir / "gds" / f"{master}.gds" for master in split(value("sram_masters"))]
    lefs = [value("tech_lef")] + split(value("cell_lefs"))

    layout, top, ghosts, empty = read_design(args.def_file, str(platform / "sg13g2.map"), lefs,
                                             [str(path) for path in cell_gds])
    if ghosts:
        print(f"cells without a layout: {' '.join(sorted(ghosts))}")
        return 1
    print(f"read {args.def_file}: top cell {top.name}, {layout.cells()} cells")
    if empty:
        print(f"empty cells (kit placeholders): {len(empty)}")

    if args.seal:
        add_seal_ring(layout, top, args.seal)
        print(f"seal ring from {args.seal}")

    if not args.no_fill:
        die = [float(v) for v in split(value("die_area"))]
        # Fill stays inside the seal ring's inner edge
        margin = 60.0
        box = db.Box(*[int(round(v / layout.dbu)) for v in
                       (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)])
        add_fill(layout, top, box, args.threads)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.gds, options)
    print(f"wrote {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
