# GDS merge of the clid layout

import os
import re
import sys

import klayout.db as db


# Read the routed DEF with the technology's layer map
# The cells' LEFs are named by their full paths, since the technology file counts its own from the
# DEF's folder, and without their sizes the flipped cells would be placed wrong.
def read_def(path, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    top_name = os.environ["TOP"]
    print(f"merge_gds: reading {os.environ['DEF']}")
    lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split()
    layout = read_def(os.environ["DEF"], os.environ["KLAYOUT_TECH_FILE"], lefs)
    top = layout.cell(top_name)
    if top is None:
        print(f"merge_gds: the DEF has no cell {top_name}")
        return 1

    # Empty the cells that the DEF reader made, keeping its vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Bring in the cells' layouts
    for path in os.environ["GDS_FILES"].split():
        print(f"merge_gds: reading {path}")
        layout.read(path)

    # Keep the top and what it places
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(layout.cell(top_name))

    # Check that every placed cell has a layout, but for the macros that have none
    allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
    missing = []
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays a black box")
            else:
                missing.append(cell.name)
    for name in missing:
        print(f"merge_gds: no layout for {name}")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
    for name in orphans:
        print(f"merge_gds: {name} is placed nowhere")
    if missing or orphans:
        return 1

    merged.write(os.environ["GDS"])
    print(f"merge_gds: wrote {os.environ['GDS']} with {merged.cells()} cells")
    return 0


sys.exit(main())
