import argparse
import sys

import klayout.db as db


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        found = cell.shapes(index)
        if found.is_empty():
            continue
        info = layout.get_info(index)
        texts = {(shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                 for shape in found.each(db.Shapes.STexts)}
        shapes[(info.layer, info.datatype)] = (db.Region(found), texts)
    instances = {(layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.na, instance.nb,
                  str(instance.da), str(instance.db)) for instance in cell.each_inst()}
    return shapes, instances


def differences(top, tile, name):
    """Cells under name whose content differs between the two layouts."""
    found = []
    seen = set()
    pending = [name]
    while pending:
        cell_name = pending.pop()
        if cell_name in seen:
            continue
        seen.add(cell_name)
        expected = tile.cell(cell_name)
        actual = top.cell(cell_name)
        if actual is None:
            found.append(f"{cell_name} is not in the top GDS")
            continue
        expected_shapes, expected_instances = content(tile, expected)
        actual_shapes, actual_instances = content(top, actual)
        if expected_instances != actual_instances:
            found.append(f"{cell_name}: {len(actual_instances)} instances where the tile has {len(expected_instances)}")
        for layer in sorted(set(expected_shapes) | set(actual_shapes)):
            if layer not in actual_shapes or layer not in expected_shapes:
                found.append(f"{cell_name}: layer {layer[0]}/{layer[1]} only in one of the two")
                continue
            expected_region, expected_texts = expected_shapes[layer]
            actual_region, actual_texts = actual_shapes[layer]
            if not (expected_region ^ actual_region).is_empty():
                found.append(f"{cell_name}: shapes on {layer[0]}/{layer[1]} differ")
            if expected_texts != actual_texts:
                found.append(f"{cell_name}: labels on {layer[0]}/{layer[1]} differ")
        pending.extend(tile.cell(index).name for index in expected.each_child_cell())
    return found, len(seen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's GDS from the flow")
    parser.add_argument("--tile", required=True, help="the tile's own GDS")
    parser.add_argument("--design", default="vcn")
    parser.add_argument("--block", default="vcn_tile")
    args = parser.parse_args()

    try:
        top = db.Layout()
        top.read(args.top)
        tile = db.Layout()
        tile.read(args.tile)
    except RuntimeError as error:
        print(f"FAILED: cannot read a GDS: {error}")
        return 1

    names = [cell.name for cell in top.top_cells()]
    if names != [args.design]:
        print(f"FAILED: {args.top} has top cells {names}, not {args.design}")
        return 1
    if tile.cell(args.block) is None or top.cell(args.block) is None:
        print(f"FAILED: {args.block} is missing from {args.tile if tile.cell(args.block) is None else args.top}")
        return 1
    if top.dbu != tile.dbu:
        print(f"FAILED: database units {top.dbu} and {tile.dbu} differ")
        return 1

    # ORFS reads the kit's cells and then the tile's GDS, which carries its own
    # copies of them, so the top holds every standard cell's shapes twice.
    # Shapes are therefore compared as merged regions, not counted.
    placed = sum(1 for instance in top.cell(args.design).each_inst()
                 if top.cell(instance.cell_index).name == args.block)
    found, cells = differences(top, tile, args.block)
    if placed == 0:
        found.append(f"{args.design} places no {args.block}")
    for line in found[:20]:
        print(f"FAILED: {line}")
    if found:
        print(f"FAILED: {len(found)} differences between {args.block} in {args.top} and {args.tile}")
        return 1
    print(f"PASSED: {args.top} holds {args.block} ({cells} cells) as in {args.tile}, placed {placed} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
