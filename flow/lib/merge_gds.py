# Stream a routed DEF to GDS with the layouts of its standard cells and of its hardened blocks.
#
# Run as: klayout -zz -rd design_name=NAME -rd in_def=DEF -rd tech_file=LYT \
#     -rd cell_files="GDS ..." -rd block_files="GDS ..." -rd out_file=GDS -r flow/lib/merge_gds.py
#
# It follows the flow's def2stream.py (DEF through the technology's LEFs, cell layouts merged by
# name, the top's tree copied to a fresh layout, empty and orphan cells reported), with one
# difference. A hardened block's GDS holds its own copies of the standard cells and vias that the
# top uses too. Read into the same layout by name, as def2stream.py reads every file, their shapes
# are added a second time to the top's cells: in the top's first GDS (run r8) 107 cells and every
# shared via held each shape twice, and the kit's deck reported some 9,000 false via-width and
# LIG spacing markers on them. Here a block's GDS is read with existing cells kept, after a check
# that each cell it shares with the top has the same shapes, and the block's own top cell then
# takes the place of the abstract that the DEF gave it.
import re
import sys

import pya


def geometry(shape):
    """A shape's geometry as text, without the properties that a DEF reader attaches."""
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_edge():
        return "edge " + str(shape.edge)
    return "polygon " + str(shape.polygon)


def cell_shapes(layout, cell):
    """Every shape of a cell, by layer and datatype, as sorted text, without its children."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        texts = sorted(geometry(shape) for shape in cell.shapes(index).each())
        if texts:
            shapes[(info.layer, info.datatype)] = texts
    children = sorted(
        (inst.cell.name, str(inst.trans)) for inst in cell.each_inst()
    )
    return shapes, children


def add_blocks(main, top, paths):
    """Read each hardened block's GDS into the layout, keeping the cells that it already has.

    Returns the number of errors: a block GDS with other than one top cell, a block that the top
    does not place, or a shared cell whose shapes differ from the top's cell of that name.
    """
    errors = 0
    for path in paths:
        source = pya.Layout()
        source.read(path)
        block_tops = source.top_cells()
        if len(block_tops) != 1:
            print(f"[ERROR] {path} has {len(block_tops)} top cells")
            errors += 1
            continue
        block = block_tops[0]
        abstract = main.cell(block.name)
        if abstract is None:
            print(f"[ERROR] the DEF places no {block.name}")
            errors += 1
            continue

        shared = 0
        for cell in source.each_cell():
            if cell.cell_index() == block.cell_index():
                continue
            existing = main.cell(cell.name)
            if existing is None:
                continue
            shared += 1
            if cell_shapes(source, cell) != cell_shapes(main, existing):
                print(f"[ERROR] {cell.name} in {path} differs from the top's cell of that name")
                errors += 1
        print(f"[INFO] block {block.name} from {path}: {shared} cells shared with the top, kept once")

        abstract.name = block.name + "__abstract"
        options = pya.LoadLayoutOptions()
        options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
        main.read(path, options)
        layout_cell = main.cell(block.name)
        placed = 0
        for inst in list(top.each_inst()):
            if inst.cell_index == abstract.cell_index():
                inst.cell_index = layout_cell.cell_index()
                placed += 1
        abstract.delete()
        print(f"[INFO] block {block.name}: {placed} instances take its layout")

    return errors


def merge(design_name, in_def, tech_file, cell_files, block_files, out_file, allow_empty):
    errors = 0
    tech = pya.Technology()
    tech.load(tech_file)
    main = pya.Layout()
    main.read(in_def, tech.load_layout_options)
    top = main.cell(design_name)
    if top is None:
        print(f"[ERROR] no cell {design_name} in {in_def}")
        return 1

    # The DEF's cells are LEF abstracts; vias and fill stay as the DEF drew them.
    for cell in main.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()

    for path in cell_files.split():
        print(f"[INFO] cells from {path}")
        main.read(path)

    errors += add_blocks(main, top, block_files.split())

    # the top's tree alone, in a fresh layout
    out = pya.Layout()
    out.dbu = main.dbu
    out.create_cell(design_name).copy_tree(main.cell(design_name))

    pattern = re.compile(allow_empty) if allow_empty else None
    for cell in out.each_cell():
        if cell.is_empty():
            if pattern is not None and pattern.match(cell.name):
                print(f"[WARNING] cell {cell.name} is empty, allowed by the pattern {allow_empty}")
            else:
                print(f"[ERROR] cell {cell.name} has no layout")
                errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1

    out.write(out_file)
    print(f"[INFO] wrote {out_file} with {out.cells()} cells, {errors} errors")
    return errors


# Run by klayout with the -rd values; imported by the project's test (tests/cases/merge_gds), it
# only defines the functions.
if __name__ == "__main__":
    try:
        sys.exit(
            1 if merge(
                design_name,  # noqa: F821 - klayout -rd
                in_def,  # noqa: F821
                tech_file,  # noqa: F821
                cell_files,  # noqa: F821
                block_files,  # noqa: F821
                out_file,  # noqa: F821
                globals().get("allow_empty", ""),
            ) else 0
        )
    except NameError as missing:
        print(f"[ERROR] merge_gds.py needs -rd {missing}")
        sys.exit(1)
