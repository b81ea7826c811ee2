"""Well taps of a level's GDS, hardened blocks included: every merged n-well piece must touch a
tap cell placed at any depth of the hierarchy.

It stands in for sign-off's lvs 'wells' item at the tile, which counts only the tile's own tap
cells and so lists every row well inside the hardened partitions (see signoff/pending).

  check_wells.py --gds GDS [--top CELL] [--tap REGEX] [--nwell L/D] [--top-only]
  check_wells.py --selftest WORK

--top-only counts the top cell's own taps alone, the way the sign-off item counts them.
--selftest builds small layouts and requires each to give its expected verdict.
"""
import argparse
import os
import re
import sys

import klayout.db as db


def check(gds, top_name, tap_pattern, nwell, top_only):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        return None, f"{gds} has no cell {top_name}"
    layer, datatype = nwell
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None, f"{gds} has no n-well layer {layer}/{datatype}"
    wells = db.Region(top.begin_shapes_rec(index))
    wells.merge()
    if wells.is_empty():
        return None, f"{gds} has no n-well shape under {top.name}"
    taps = db.Region()
    found = 0
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        cell = iterator.inst_cell()
        if re.fullmatch(tap_pattern, cell.name) and (not top_only or len(iterator.path()) == 0):
            taps.insert((iterator.trans() * iterator.inst_trans()) * cell.bbox())
            found += 1
        iterator.next()
    lonely = wells.not_interacting(taps)
    lines = [f"n-well pieces {wells.count()}", f"tap cells {found}", f"n-well pieces touching no tap {lonely.count()}"]
    for polygon in list(lonely.each())[:10]:
        box = polygon.bbox()
        lines.append(f"  no tap: {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} to "
                     f"{box.right * layout.dbu:.3f},{box.top * layout.dbu:.3f} um")
    return lonely.count() == 0, "\n".join(lines)


def selftest(work):
    """Two rows of n-well in a block placed under a top: taps in the block only, then one row
    without a tap, then the top-only count of the first."""
    os.makedirs(work, exist_ok=True)

    def build(name, tapped_rows):
        layout = db.Layout()
        layout.dbu = 0.001
        nwell = layout.layer(1, 0)
        tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
        tap.shapes(nwell).insert(db.Box(0, 0, 108, 270))
        block = layout.create_cell("block")
        for row in range(2):
            block.shapes(nwell).insert(db.Box(0, row * 1000, 10000, row * 1000 + 270))
            if row in tapped_rows:
                block.insert(db.CellInstArray(tap.cell_index(), db.Trans(db.Point(5000, row * 1000))))
        top = layout.create_cell("top")
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Point(2000, 2000))))
        path = os.path.join(work, f"{name}.gds")
        layout.write(path)
        return path

    cases = [
        ("taps_in_block", build("taps_in_block", {0, 1}), False, True),
        ("row_without_tap", build("row_without_tap", {0}), False, False),
        ("top_only_count", build("top_only_count", {0, 1}), True, False),
    ]
    failures = 0
    for name, path, top_only, expected in cases:
        verdict, text = check(path, "top", r"TAPCELL.*", (1, 0), top_only)
        ok = verdict is expected
        failures += not ok
        print(f"{'as expected' if ok else 'NOT AS EXPECTED'}: {name}: {'pass' if verdict else 'fail'} "
              f"(expected {'pass' if expected else 'fail'}); {text.splitlines()[2]}")
    # A file that cannot be read must not pass
    verdict, text = check(os.path.join(work, "taps_in_block.gds"), "missing_top", r"TAPCELL.*", (1, 0), False)
    ok = verdict is None
    failures += not ok
    print(f"{'as expected' if ok else 'NOT AS EXPECTED'}: missing top cell: {text}")
    print(f"check_wells selftest: {4 - failures} of 4 as expected")
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--tap", default=r"TAPCELL.*")
    parser.add_argument("--nwell", default="1/0")
    parser.add_argument("--top-only", action="store_true")
    parser.add_argument("--selftest")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(0 if selftest(args.selftest) else 1)
    if not args.gds or not os.path.exists(args.gds):
        print(f"check_wells: FAIL no GDS at {args.gds}")
        sys.exit(1)
    layer, datatype = (int(part) for part in args.nwell.split("/"))
    verdict, text = check(args.gds, args.top, args.tap, (layer, datatype), args.top_only)
    print(f"check_wells {args.gds}" + (" (the top's own taps only)" if args.top_only else ""))
    print(text)
    if verdict is None:
        print("check_wells: FAIL (the check could not run)")
        sys.exit(1)
    print(f"check_wells: {'PASS' if verdict else 'FAIL'}")
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
