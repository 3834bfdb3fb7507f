# Test of flow/lib/merge_gds.py's block merge, on small layouts drawn here.
#
# A top places a cell INV and a block BLK, whose GDS holds its own copy of INV and of a via cell.
# The merge must keep each shared cell once and give the block's instances its layout. A second
# block GDS whose INV differs from the top's must be refused. Run with $PYTHON_EXE (klayout module).
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow", "lib"))
import merge_gds  # noqa: E402
import pya  # noqa: E402

METAL = (19, 0)


def draw_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    layer = layout.layer(*METAL)
    for box in boxes:
        cell.shapes(layer).insert(pya.Box(*box))
    return cell


def top_layout():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    inv = draw_cell(layout, "INV", [(0, 0, 100, 200)])
    draw_cell(layout, "VIA_X", [(0, 0, 20, 20)])
    abstract = layout.create_cell("BLK")
    top.insert(pya.CellInstArray(inv.cell_index(), pya.Trans(0, 0)))
    top.insert(pya.CellInstArray(abstract.cell_index(), pya.Trans(1000, 0)))
    top.insert(pya.CellInstArray(abstract.cell_index(), pya.Trans(3000, 0)))
    return layout, top


def block_gds(folder, name, inv_box):
    layout = pya.Layout()
    layout.dbu = 0.001
    block = draw_cell(layout, "BLK", [(0, 0, 1500, 50)])
    inv = draw_cell(layout, "INV", [inv_box])
    via = draw_cell(layout, "VIA_X", [(0, 0, 20, 20)])
    block.insert(pya.CellInstArray(inv.cell_index(), pya.Trans(100, 100)))
    block.insert(pya.CellInstArray(via.cell_index(), pya.Trans(500, 100)))
    path = os.path.join(folder, name)
    layout.write(path)
    return path


def shape_count(layout, name):
    cell = layout.cell(name)
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


failures = []
with tempfile.TemporaryDirectory() as folder:
    # a block that shares INV and VIA_X with the top, drawn alike
    layout, top = top_layout()
    errors = merge_gds.add_blocks(layout, top, [block_gds(folder, "good.gds", (0, 0, 100, 200))])
    if errors:
        failures.append(f"good block: {errors} errors")
    for name in ("INV", "VIA_X"):
        if shape_count(layout, name) != 1:
            failures.append(f"good block: {name} holds {shape_count(layout, name)} shapes, not 1")
    block = layout.cell("BLK")
    if block is None or shape_count(layout, "BLK") != 1 or len(list(block.each_inst())) != 2:
        failures.append("good block: BLK does not hold the block's layout")
    placed = [inst.cell.name for inst in top.each_inst()]
    if sorted(placed) != ["BLK", "BLK", "INV"] or layout.cell("BLK__abstract") is not None:
        failures.append(f"good block: the top places {sorted(placed)}")

    # a block whose INV differs from the top's
    layout, top = top_layout()
    errors = merge_gds.add_blocks(layout, top, [block_gds(folder, "bad.gds", (0, 0, 120, 200))])
    if errors != 1:
        failures.append(f"differing block: {errors} errors, expected 1")

for failure in failures:
    print("FAIL", failure)
print("merge_gds test:", "failed" if failures else "passed")
sys.exit(1 if failures else 0)
