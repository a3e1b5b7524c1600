"""Stream a routed DEF to GDS with the layouts of its cells.

Run as: klayout -zz -r scripts/merge_gds.py -rd def=D -rd out=G -rd tech=LYT
-rd lefs="L1 L2 ..." -rd gds="G1 G2 ..." [-rd empty=REGEX]
"""

import os
import re

import pya


def copy_cell(source_layout, source_cell, layout):
    """Fill the cell of the same name in layout with source_cell's shapes and instances."""
    if layout.has_cell(source_cell.name):
        cell = layout.cell(source_cell.name)
        cell.clear()
    else:
        cell = layout.create_cell(source_cell.name)
    for index in source_layout.layer_indexes():
        target = layout.layer(source_layout.get_info(index))
        cell.shapes(target).insert(source_cell.shapes(index))
    for instance in source_cell.each_inst():
        child = source_layout.cell(instance.cell_index)
        if not layout.has_cell(child.name):
            copy_cell(source_layout, child, layout)
        placed = instance.cell_inst.dup()
        placed.cell_index = layout.cell(child.name).cell_index()
        cell.insert(placed)
    return cell


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(globals()["def"], options)
    top = layout.top_cell()
    print("gds: read %s, top cell %s" % (globals()["def"], top.name))

    # Read each cell library apart, so that shared cells are taken once
    libraries = []
    for path in gds.split():
        library = pya.Layout()
        library.read(path)
        libraries.append((path, library))

    # Replace the abstracts, leaf cells first and hardened blocks after them
    # The via cells that the DEF reader made keep their shapes.
    cells = [cell for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
    replaced = 0
    missing = []
    for path, library in libraries:
        for cell in cells:
            if library.has_cell(cell.name):
                copy_cell(library, library.cell(cell.name), layout)
                replaced += 1
    allowed = re.compile(empty) if empty else None
    for cell in cells:
        if not any(library.has_cell(cell.name) for _, library in libraries):
            if allowed and allowed.fullmatch(cell.name):
                print("gds: %s keeps its abstract, having no layout" % cell.name)
            else:
                missing.append(cell.name)
    if missing:
        raise RuntimeError("cells without layout: %s" % ", ".join(sorted(missing)))

    layout.write(out)
    print("gds: replaced %d cells, wrote %s" % (replaced, out))


empty = globals().get("empty", "")
main()
