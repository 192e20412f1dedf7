"""Layout of sic for the decks."""

import os
import sys

import klayout.db as db

environment = os.environ
folder = environment["PNR_DIR"]
top_name = "sic"


def main():
    # Read the routed DEF on the kit's stream layers
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = 0.001
    config.map_file = environment["STREAM_MAP"]
    config.lef_files = [environment["TECH_LEF"], environment["STDCELL_LEF"], *environment["SRAM_LEFS"].split()]
    config.read_lef_with_def = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_fills = True
    # The reserved-track obstructions and the macros' LEF obstructions are no
    # layout, and the cells' content comes from the kit's GDS below.
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(os.path.join(folder, "final.def"), options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: the DEF holds no cell {top_name}")
    print(f"gds: read final.def, {top.child_instances()} instances")

    # Replace each cell's LEF view by the kit's layout
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in [environment["STDCELL_GDS"], *environment["SRAM_GDS"].split()]:
        layout.read(path)
        print(f"gds: merged {os.path.basename(path)}")

    # Keep the top cell and what it uses
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(top_name).copy_tree(top)
    # Every cell that the top places needs layout. Some cells inside the
    # kit's SRAMs are empty in its own GDS.
    errors = 0
    final_top = final.cell(top_name)
    for index in final_top.each_child_cell():
        cell = final.cell(index)
        if cell.is_empty():
            print(f"gds: ERROR: cell {cell.name} has no layout")
            errors += 1
    for cell in final.each_cell():
        if cell.name != top_name and cell.parent_cells() == 0:
            print(f"gds: ERROR: cell {cell.name} is used by no other cell")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, no GDS written")

    # Check the block pins on their drawing and pin datatypes
    pins = {}
    for layer_index in final.layer_indexes():
        info = final.get_info(layer_index)
        if info.datatype == 2:
            pins[info.layer] = final.cell(top_name).shapes(layer_index).size()
    if not pins:
        sys.exit("gds: no pin shape on any pin datatype")
    print("gds: pin shapes by layer: " + ", ".join(f"{layer}/2: {count}" for layer, count in sorted(pins.items())))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    final.write(os.path.join(folder, "final.gds"), save)
    print(f"gds: wrote final.gds, {sum(1 for _ in final.each_cell())} cells")


main()
