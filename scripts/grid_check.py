"""Drawing-grid check of a level's GDS, cell by cell.

Every vertex of every drawn shape must lie on the kit's drawing grid of 5 nm, and every instance must be
placed on that grid, unrotated or turned by a multiple of 90 degrees, at unit magnification. Then every
shape of the flattened layout lies on the grid too, which is what the kit's off-grid rules ask.

The cells of the kit's SRAM macros are the kit's drawing. Their own shapes are counted and printed, not
judged: the kit's RM_IHPSG13_1P_BLDRV draws Metal1 pins 1 nm off the grid, which the kit's own rule deck
flags on the macro alone. Their placements are judged like any other.

Usage: python grid_check.py --gds LEVEL.gds --kit-gds SRAM.gds [SRAM.gds ...]
Prints one line per finding and a last line 'grid_check: PASS' or 'grid_check: FAIL'; exit 1 on a fault.
A file that can't be read, a database unit other than 1 nm or a top cell that isn't unique is a fault.
"""

import argparse
import sys

import klayout.db as db

GRID_NM = 5


def fail(message):
    print(f"FAIL {message}")
    print("grid_check: FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--kit-gds", nargs="+", required=True)
    args = parser.parse_args()

    kit_cells = set()
    for path in args.kit_gds:
        kit = db.Layout()
        try:
            kit.read(path)
        except Exception as error:  # noqa: BLE001 - any reader fault fails the check
            fail(f"can't read {path}: {error}")
        kit_cells.update(cell.name for cell in kit.each_cell())

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # noqa: BLE001
        fail(f"can't read {args.gds}: {error}")
    if abs(layout.dbu - 0.001) > 1e-12:
        fail(f"database unit {layout.dbu} um, not 1 nm")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{len(tops)} top cells")

    layers = {index: layout.get_info(index) for index in layout.layer_indexes()}
    off_shapes = []      # (cell, layer, x, y)
    off_places = []      # (parent, child, what)
    kit_counts = {}
    vertices = 0
    instances = 0

    for cell in layout.each_cell():
        in_kit = cell.name in kit_cells
        for index, info in layers.items():
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    continue
                if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                    polygon = shape.polygon
                else:
                    fail(f"unparsed shape in {cell.name} on {info}: {shape}")
                points = list(polygon.each_point_hull())
                for hole in range(polygon.holes()):
                    points += list(polygon.each_point_hole(hole))
                for point in points:
                    vertices += 1
                    if point.x % GRID_NM or point.y % GRID_NM:
                        if in_kit:
                            kit_counts[(cell.name, str(info))] = kit_counts.get((cell.name, str(info)), 0) + 1
                        else:
                            off_shapes.append((cell.name, str(info), point.x, point.y))
        for inst in cell.each_inst():
            instances += 1
            child = layout.cell(inst.cell_index).name
            trans = inst.cplx_trans
            if abs(trans.mag - 1.0) > 1e-12 or trans.is_complex():
                off_places.append((cell.name, child, f"magnification {trans.mag} or rotation {trans.angle}"))
                continue
            disp = inst.trans.disp
            if disp.x % GRID_NM or disp.y % GRID_NM:
                off_places.append((cell.name, child, f"at ({disp.x}, {disp.y}) nm"))
            if inst.is_regular_array():
                for vector in (inst.a, inst.b):
                    if vector.x % GRID_NM or vector.y % GRID_NM:
                        off_places.append((cell.name, child, f"array step ({vector.x}, {vector.y}) nm"))

    print(f"grid_check: {args.gds}: {layout.cells()} cells, {instances} instances, {vertices} vertices, "
          f"grid {GRID_NM} nm")
    for (name, info), count in sorted(kit_counts.items()):
        print(f"kit drawing: {count} vertices off the grid in {name} on {info} (not judged)")
    for name, info, x, y in off_shapes[:20]:
        print(f"FAIL off grid: {name} on {info} at ({x / 1000:.3f}, {y / 1000:.3f}) um in the cell")
    for parent, child, what in off_places[:20]:
        print(f"FAIL placement: {child} in {parent} {what}")
    print(f"grid_check: {len(off_shapes)} own vertices and {len(off_places)} placements off the grid")
    if off_shapes or off_places:
        print("grid_check: FAIL")
        sys.exit(1)
    print("grid_check: PASS")


if __name__ == "__main__":
    main()
