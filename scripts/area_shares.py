# Hold-buffer, SLVT and utilization shares of one routed level; run with openroad -python -exit
import argparse
import os
import re
import sys

import odb

# Limits of the plan's Clock trees and Partition size and outline sections, in percent
LIMITS = {
    "sms_port": {"hold_share_pct": 8.0, "slvt_share_pct": 35.0, "utilization_pct": 52.0},
    "sms_tile": {"hold_share_pct": 10.0, "slvt_share_pct": 35.0},
}
# Fillers, taps and end caps are no logic and are left out of every count
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                 "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
HOLD_NAME = re.compile(r"^hold(\d+)$")


class Report:
    def __init__(self, level, path):
        self.level = level
        self.path = path
        self.header = []
        self.rows = []
        self.failures = []

    def say(self, text):
        self.header.append(text)
        print(f"area_shares: {text}")

    def row(self, item, value, limit=None, note=""):
        if limit is None:
            result = "-"
        elif value <= limit:
            result = "pass"
        else:
            result = "FAIL"
            self.failures.append(f"{item} is {value:.2f}, over {limit:g}")
        shown = f"{value}" if isinstance(value, int) else f"{value:.2f}"
        self.rows.append(f"{item:<28} {shown:>10} {'' if limit is None else f'{limit:g}':>7}  {result:<5} {note}")

    def finish(self, stop=None):
        if stop:
            self.failures.append(stop)
        os.makedirs(os.path.dirname(self.path), exist_ok=True)
        verdict = f"area_shares {self.level}: " + ("PASS" if not self.failures else f"FAIL ({len(self.failures)} items)")
        lines = [f"{self.level} cell area shares"] + self.header + ["", f"{'item':<28} {'value':>10} {'limit':>7}  result note"]
        lines += self.rows + [""] + [f"fail: {failure}" for failure in self.failures] + [verdict]
        with open(self.path, "w") as stream:
            stream.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1 if self.failures else 0)


def read_block(report, path, what):
    if not os.path.isfile(path):
        report.finish(f"{what} {path} is missing")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        report.finish(f"{path} could not be read: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        report.finish(f"{path} holds no design")
    return db, db.getChip().getBlock()


def um2(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / scale / scale


def census(block):
    """Counted cells {name: (master, um2)} and the count of each kind left out"""
    counted = {}
    skipped = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or kind in PHYSICAL_ONLY:
            skipped[kind] = skipped.get(kind, 0) + 1
            continue
        counted[inst.getName()] = (master.getName(), um2(block, master))
    return counted, skipped


def free_core_area(block):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            if width > 0 and height > 0:
                area -= width * height
    return area / scale / scale


def hold_names(block):
    return {inst.getName() for inst in block.getInsts() if HOLD_NAME.match(inst.getName())}


def index(name):
    return int(HOLD_NAME.match(name).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LIMITS))
    parser.add_argument("--db", required=True, help="the routed database")
    parser.add_argument("--floorplan", help="the database after the floorplan, for its utilization")
    parser.add_argument("--before", help="the database that the first hold repair started from")
    parser.add_argument("--stage", action="append", default=[],
                        help="MODE:DATABASE after each hold repair, in flow order")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", action="append", default=[], help="NAME=VALUE, lower than the plan's")
    args = parser.parse_args()

    report = Report(args.level, args.out)
    limits = dict(LIMITS[args.level])
    for item in args.limit:
        name, _, value = item.partition("=")
        if name not in limits:
            report.finish(f"--limit {item} names no limit of this level")
        if float(value) > limits[name]:
            report.finish(f"--limit {item} is above the plan's {limits[name]:g}")
        limits[name] = float(value)
        report.say(f"limit {name} lowered to {value} for this run")

    db, block = read_block(report, args.db, "the routed database")
    report.say(f"read {args.db}")

    counted, skipped = census(block)
    if not counted:
        report.finish(f"{args.db} holds no standard cell")
    cell_area = sum(area for _, area in counted.values())
    report.say("counted: standard cells of this level; left out: "
               + ", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())))
    report.row("cells", len(counted))
    report.row("cell_area_um2", cell_area)

    # SLVT cells by count, with their area for reference
    slvt = [name for name, (master, _) in counted.items() if master.endswith("_SL")]
    report.row("slvt_cells", len(slvt))
    report.row("slvt_share_pct", 100.0 * len(slvt) / len(counted), limits["slvt_share_pct"], "of the cell count")
    report.row("slvt_area_share_pct", 100.0 * sum(counted[name][1] for name in slvt) / cell_area)

    # Utilization: counted cell area over the core, less any macro inside it
    free = free_core_area(block)
    report.row("core_area_um2", free, None, "core box less macros")
    report.row("utilization_pct", 100.0 * cell_area / free, limits.get("utilization_pct"),
               "counted cell area over the core" if "utilization_pct" in limits else "no target at this level")
    if args.floorplan:
        plan_db, plan_block = read_block(report, args.floorplan, "the floorplan database")
        plan_cells, _ = census(plan_block)
        plan_area = sum(area for _, area in plan_cells.values())
        report.row("floorplan_utilization_pct", 100.0 * plan_area / free_core_area(plan_block), None,
                   f"{args.floorplan}, before placement, tree and repair")
        odb.dbDatabase.destroy(plan_db)

    # Hold buffers of each mode. A buffer belongs to the mode of the first stage database that
    # holds its name. Names are only trusted if each stage's new ones all lie above every index
    # seen before, so that no later repair can have reused the name of a removed buffer.
    holds = sorted(name for name in counted if HOLD_NAME.match(name))
    hold_area = sum(counted[name][1] for name in holds)
    report.row("hold_buffers", len(holds))
    report.row("hold_area_um2", hold_area)
    report.row("hold_share_pct", 100.0 * hold_area / cell_area, limits["hold_share_pct"], "both modes")
    if not args.stage:
        report.finish("no stage databases were given, so the hold buffers can't be split by mode")
    if not args.before:
        report.finish("no database before the first hold repair was given")

    stages = []
    for item in args.stage:
        mode, _, path = item.partition(":")
        if mode not in ("func", "shift") or not path:
            report.finish(f"--stage {item} is not MODE:DATABASE")
        stages.append((mode, path))
    paths = [args.before] + [path for _, path in stages] + [args.db]
    for path in paths:
        if not os.path.isfile(path):
            report.finish(f"stage database {path} is missing")
    before_db, before_block = read_block(report, args.before, "the database before hold repair")
    previous = hold_names(before_block)
    odb.dbDatabase.destroy(before_db)
    report.say(f"hold buffers by mode from {args.before} and "
               + ", ".join(f"{path} ({mode})" for mode, path in stages))
    seen_top = max((index(name) for name in previous), default=0)
    mode_of = {name: "before" for name in previous}
    for mode, path in stages:
        stage_db, stage_block = read_block(report, path, "stage database")
        names = hold_names(stage_block)
        odb.dbDatabase.destroy(stage_db)
        added = names - previous
        removed = previous - names
        low = min((index(name) for name in added), default=None)
        if low is not None and low <= seen_top:
            report.finish(f"{path} has a new hold{low} at or below hold{seen_top} of an earlier stage, "
                          f"so a name may have been reused and the modes can't be told apart")
        for name in added:
            mode_of[name] = mode
        seen_top = max([seen_top] + [index(name) for name in added])
        report.row(f"added_{os.path.basename(path)}", len(added), None, f"{mode}, {len(removed)} removed")
        previous = names
    for earlier, later in zip(paths, paths[1:]):
        if os.path.getmtime(earlier) > os.path.getmtime(later):
            report.finish(f"{earlier} is newer than {later}, so the stage databases are not from one run")
    late = [name for name in holds if name not in mode_of]
    if late:
        report.finish(f"{len(late)} hold buffers in {args.db} appear in no stage database, the first {late[0]}")

    for mode in ("func", "shift"):
        names = [name for name in holds if mode_of[name] == mode]
        area = sum(counted[name][1] for name in names)
        report.row(f"hold_{mode}_buffers", len(names))
        report.row(f"hold_{mode}_share_pct", 100.0 * area / cell_area, None, "in the routed database")
    kept = [name for name in holds if mode_of[name] == "before"]
    if kept:
        report.row("hold_before_share_pct", 100.0 * sum(counted[name][1] for name in kept) / cell_area)
    report.finish()


if __name__ == "__main__":
    main()
