#!/usr/bin/env python3
"""Read the hand-off GDS back in KLayout and compare its top cell with the final database's die and ports."""

import sys

import klayout.db as db


def main(gds_path, ports_path):
    die = None
    ports = set()
    with open(ports_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields and fields[0] == "port":
                ports.add(fields[1])
    if die is None or not ports:
        print(f"handoff_gds: cannot read {ports_path}")
        return 1

    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"handoff_gds: {error}")
        return 1

    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["rutile_mpa"]:
        failures.append(f"top cells {tops}, expected rutile_mpa alone")
    else:
        top = layout.top_cell()
        box = top.dbbox()
        if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - die[0]) > 0.001 \
                or abs(box.height() - die[1]) > 0.001:
            failures.append(f"extent {box}, die 0 0 {die[0]} {die[1]} um")
        labels = set()
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text.string)
        missing = sorted(ports - labels)
        if missing:
            failures.append(f"{len(missing)} ports without a label, first {missing[:5]}")
        print(f"handoff_gds: {layout.cells()} cells, {len(labels)} labels")

    for failure in failures:
        print(f"FAIL gds: {failure}")
    if failures:
        return 1
    print("handoff_gds: gds passes")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: handoff_gds.py GDS PORTS")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
