#!/usr/bin/env python3
"""usage: gds.py TOP_GDS PARTITION_GDS SRAM_LEF KLAYOUT_TECH OUT_GDS"""
import sys

import klayout.db as db


def shape_count(cell, layout):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    top_gds, partition_gds, sram_lef, tech_file, out_gds = sys.argv[1:]
    layout = db.Layout()
    layout.read(top_gds)
    if [cell.name for cell in layout.top_cells()] != ["xseq_top"]:
        fail(f"{top_gds} has top cells {[cell.name for cell in layout.top_cells()]}")

    # partition: the flow merges its layout, which must equal the partition's own GDS
    partition = layout.cell("xseq_tile")
    if partition is None:
        fail("the top's GDS has no cell xseq_tile")
    own = db.Layout()
    own.read(partition_gds)
    own_top = own.top_cell()
    if shape_count(partition, layout) == 0:
        layout.read(partition_gds)
        partition = layout.cell("xseq_tile")
        print(f"xseq_tile: merged from {partition_gds}")
    elif (shape_count(partition, layout), len(list(partition.each_child_cell()))) != \
            (shape_count(own_top, own), len(list(own_top.each_child_cell()))):
        fail("the top's xseq_tile differs from the partition's GDS in shapes or subcells")
    else:
        print(f"xseq_tile: already in the top's GDS, {shape_count(partition, layout)} shapes as in the partition's GDS")

    # SRAM
    # The kit has no layout of fakeram_256x64, only its LEF. The flow leaves the cell
    # empty, so it gets the LEF's outline, pins and labels through the kit's layer map.
    sram = layout.cell("fakeram_256x64")
    if sram is None:
        fail("the top's GDS has no cell fakeram_256x64")
    if shape_count(sram, layout) == 0:
        tech = db.Technology()
        tech.load(tech_file)
        options = tech.load_layout_options
        options.lefdef_config.lef_files = []
        abstract = db.Layout()
        abstract.dbu = layout.dbu
        abstract.read(sram_lef, options)
        source = abstract.cell("fakeram_256x64")
        if source is None or shape_count(source, abstract) == 0:
            fail(f"{sram_lef} gives no shapes for fakeram_256x64")
        sram.copy_tree(source)
        print(f"fakeram_256x64: {shape_count(sram, layout)} shapes from {sram_lef}")

    # every placed cell must now hold a layout
    empty = sorted({layout.cell(index).name for index in layout.top_cell().called_cells()
                    if layout.cell(index).is_empty()})
    if empty:
        fail(f"cells without layout: {', '.join(empty)}")
    print(f"instances: {sum(1 for _ in partition.each_parent_inst())} xseq_tile, "
          f"{sum(1 for _ in sram.each_parent_inst())} fakeram_256x64")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(out_gds, options)


if __name__ == "__main__":
    main()
