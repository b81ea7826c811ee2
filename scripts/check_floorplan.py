# Floorplan and scan targets on a placed level; run with openroad -python -exit
import argparse
import bisect
import os
import re
import sys
import tempfile
import tomllib

import odb

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_64x64.lef",
]

# Floorplan targets of the architecture, by level
TARGETS = {
    "sms_port": {
        "utilization": 0.52,
        "utilization_tolerance": 0.02,
        "aspect": 2.0,
        "aspect_tolerance": 0.2,
        "chains": [0, 1],
        "domains": ["core_clk", "port_clk"],
    },
    "sms_tile": {
        "chains": [16, 17],
        "channel_um": 10.0,
        "partitions": 8,
        "banks": 16,
        "bank_group": 4,
    },
}

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
LATCH = re.compile(r"^DLL")


def plain(name):
    return name.replace("\\", "")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", plain(name))
    return int(match.group(1)) if match else None


class Check:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def ok(self, item, detail):
        self.passed += 1
        print(f"PASS {item}: {detail}")

    def fail(self, item, detail):
        self.failed += 1
        print(f"FAIL {item}: {detail}")

    def judge(self, item, good, detail):
        if good:
            self.ok(item, detail)
        else:
            self.fail(item, detail)

    def info(self, item, detail):
        print(f"INFO {item}: {detail}")


# Database

def load(path, lefs):
    for file in [path] + lefs:
        if not os.path.isfile(file):
            raise RuntimeError(f"{file} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in [os.path.join(PLATFORM, name) for name in PLATFORM_LEFS] + lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no design in {path}")
    return db, chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def union_area(boxes):
    if not boxes:
        return 0.0
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def physical_only(master):
    kind = master.getType()
    return kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or kind.startswith("ENDCAP") \
        or master.isFiller() or master.isEndCap()


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def find_port(block, name):
    return block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))


# Netlist tracing

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    return iterm.getNet() if iterm else None


def clock_domain(net):
    inverted = False
    while True:
        if net is None:
            return "unconnected"
        source = driver(net)
        if source is None:
            return f"undriven {net.getName()}"
        if isinstance(source, odb.dbBTerm):
            root = plain(source.getName())
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if BUFFER.match(master):
            net = pin_net(inst, "A")
        elif INVERTER.match(master):
            net = pin_net(inst, "A")
            inverted = not inverted
        elif master.startswith("ICG"):
            net = pin_net(inst, "CLK")
        else:
            ports = sorted(clock_ports_behind(inst, 3))
            root = plain(net.getName())
            if ports:
                root = f"{'/'.join(ports)} at {root}"
            break
    return root + (" inverted" if inverted else "")


def clock_ports_behind(inst, depth):
    ports = set()
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getNet() is None:
            continue
        source = driver(iterm.getNet())
        if isinstance(source, odb.dbBTerm):
            if source.getName().endswith("clk"):
                ports.add(plain(source.getName()))
        elif source is not None and depth > 0:
            ports |= clock_ports_behind(source.getInst(), depth - 1)
    return ports


def loads_through_buffers(net):
    found = []
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            master = iterm.getInst().getMaster().getName()
            if BUFFER.match(master) or INVERTER.match(master):
                pending.append(pin_net(iterm.getInst(), "Y"))
            else:
                found.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
    return found


def source_through_buffers(net):
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source
        master = source.getInst().getMaster().getName()
        if BUFFER.match(master) or INVERTER.match(master):
            net = pin_net(source.getInst(), "A")
        else:
            return source
    return None


# Utilization and outline

def check_utilization(check, block, label):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = [clip(box_um(block, inst.getBBox()), core) for inst in macros(block)]
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            blocked.append(clip(box_um(block, blockage.getBBox()), core))
    blocked = [b for b in blocked if b[2] > b[0] and b[3] > b[1]]
    free = core_area - union_area(blocked)
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical_only(master):
            continue
        cells += um(block, master.getWidth()) * um(block, master.getHeight())
    if free <= 0:
        check.fail("utilization", f"no free core area in {label}")
        return None
    return cells / free, cells, free


def check_outline(check, block, targets, floorplan_block, floorplan_label):
    die = box_um(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    check.info("outline", f"die {width:.3f} x {height:.3f} um")
    target = targets.get("utilization")
    source = floorplan_block or block
    result = check_utilization(check, source, floorplan_label)
    if result is None:
        return
    value, cells, free = result
    text = f"{100 * value:.1f}% ({cells:.1f} um2 of cells in {free:.1f} um2) on {floorplan_label}"
    if target is None:
        check.info("utilization", text + ", no target at this level")
    else:
        tolerance = targets["utilization_tolerance"]
        check.judge("utilization", abs(value - target) <= tolerance + 1e-9,
                    text + f", target {100 * target:.0f}% +- {100 * tolerance:.0f} points")
    if floorplan_block is not None:
        placed = check_utilization(check, block, "the placed database")
        if placed:
            check.info("utilization", f"{100 * placed[0]:.1f}% on the placed database")
    if "aspect" in targets:
        aspect = width / height if height > 0 else 0
        check.judge("outline", abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"],
                    f"width to height {aspect:.2f}, target {targets['aspect']:.1f} +- {targets['aspect_tolerance']:.1f}")


# Keep-outs

def check_keepouts(check, block, planned):
    found = macros(block)
    if not found:
        if planned:
            check.fail("keep-outs", "no macro found, although the floorplan places macros here")
        else:
            check.info("keep-outs", f"{block.getName()} holds no macro, so no keep-out is needed")
        return
    blockages = [box_um(block, b.getBBox()) for b in block.getBlockages()]
    missing = []
    for inst in found:
        halo = inst.getHalo()
        if halo is not None and max(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0:
            continue
        box = box_um(block, inst.getBBox())
        near = [b for b in blockages
                if b[0] <= box[2] + 0.5 and b[2] >= box[0] - 0.5 and b[1] <= box[3] + 0.5 and b[3] >= box[1] - 0.5
                and not (b[0] >= box[0] and b[2] <= box[2] and b[1] >= box[1] and b[3] <= box[3])]
        if not near:
            missing.append(plain(inst.getName()))
    check.judge("keep-outs", not missing,
                f"{len(found) - len(missing)} of {len(found)} macros have a halo or a blockage around them"
                + (f", none at {', '.join(missing[:8])}" if missing else ""))


# Macro pins on the tracks

def track_positions(block, layer):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return None
    positions = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
    return sorted(positions) or None


def twice_off_track(layer, rect, positions):
    # Twice the centre, to stay in whole database units for a shape of odd width
    if layer.getDirection() == "HORIZONTAL":
        centre = rect.yMin() + rect.yMax()
    else:
        centre = rect.xMin() + rect.xMax()
    index = bisect.bisect_left(positions, centre // 2)
    nearest = min(positions[max(index - 1, 0):index + 1], key=lambda track: abs(centre - 2 * track))
    return centre - 2 * nearest


def check_macro_pin_tracks(check, block, planned):
    item = "macro pin tracks"
    found = macros(block)
    if not found:
        if planned:
            check.fail(item, "no macro found, although the floorplan places macros here")
        else:
            check.info(item, f"{block.getName()} holds no macro, so no macro pin to check")
        return

    tracks = {}
    untracked = {}
    unchecked = []
    off = []
    checked = 0
    for inst in found:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = f"{plain(inst.getName())}/{plain(iterm.getMTerm().getName())}"
            shapes = iterm.getGeometries()
            if not shapes:
                unchecked.append(f"{name} (no shape)")
                continue
            measured = False
            worst = None
            for layer, rect in shapes:
                if layer is None or layer.getType() != "ROUTING" \
                        or layer.getDirection() not in ("HORIZONTAL", "VERTICAL"):
                    unchecked.append(f"{name} ({layer.getName() if layer else 'no layer'})")
                    continue
                if layer.getName() not in tracks:
                    tracks[layer.getName()] = track_positions(block, layer)
                positions = tracks[layer.getName()]
                if positions is None:
                    untracked.setdefault(layer.getName(), []).append(name)
                    continue
                twice = twice_off_track(layer, rect, positions)
                measured = True
                if twice and (worst is None or abs(twice) > abs(worst[1])):
                    worst = (layer.getName(), twice)
            if not measured:
                continue
            checked += 1
            if worst is not None:
                layer, twice = worst
                off.append(f"{name} on {layer} {1000 * um(block, twice / 2):+g} nm")

    for layer, names in sorted(untracked.items()):
        check.fail(item, f"no {layer} tracks in {block.getName()} for {len(names)} pin shapes, such as {names[0]}")
    if unchecked:
        check.fail(item, f"{len(unchecked)} pin shapes have no routing layer with a preferred direction: "
                   f"{', '.join(unchecked[:4])}")
    if not checked:
        check.fail(item, f"no signal pin of the {len(found)} macros could be checked against a track")
        return
    layers = ", ".join(sorted(layer for layer, positions in tracks.items() if positions))
    check.judge(item, not off,
                f"{checked} signal pins of {len(found)} macros, each centred on a track of its layer ({layers})"
                if not off else f"{len(off)} of {checked} signal pins of {len(found)} macros off the tracks of their"
                f" layer: {', '.join(off[:4])}")


# Top pins on the tracks

def check_top_pin_tracks(check, block):
    item = "top pin tracks"
    tracks = {}
    untracked = {}
    shapeless = []
    unchecked = []
    off = []
    checked = 0
    shapes = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            shapeless.append(name)
            continue
        measured = False
        worst = None
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING" \
                    or layer.getDirection() not in ("HORIZONTAL", "VERTICAL"):
                unchecked.append(f"{name} ({layer.getName() if layer else 'no layer'})")
                continue
            if layer.getName() not in tracks:
                tracks[layer.getName()] = track_positions(block, layer)
            positions = tracks[layer.getName()]
            if positions is None:
                untracked.setdefault(layer.getName(), []).append(name)
                continue
            twice = twice_off_track(layer, box, positions)
            measured = True
            shapes += 1
            if twice and (worst is None or abs(twice) > abs(worst[1])):
                worst = (layer.getName(), twice)
        if not measured:
            continue
        checked += 1
        if worst is not None:
            layer, twice = worst
            off.append(f"{name} on {layer} {1000 * um(block, twice / 2):+g} nm")

    for layer, names in sorted(untracked.items()):
        check.fail(item, f"no {layer} tracks in {block.getName()} for {len(names)} pin shapes, such as {names[0]}")
    if shapeless:
        check.fail(item, f"{len(shapeless)} signal pins have no shape: {', '.join(shapeless[:4])}")
    if unchecked:
        check.fail(item, f"{len(unchecked)} pin shapes have no routing layer with a preferred direction: "
                   f"{', '.join(unchecked[:4])}")
    if not checked:
        check.fail(item, f"no signal pin of {block.getName()} could be checked against a track")
        return
    layers = ", ".join(sorted(layer for layer, positions in tracks.items() if positions))
    check.judge(item, not off,
                f"{checked} signal pins ({shapes} shapes) of {block.getName()}, each centred on a track of its"
                f" layer ({layers})" if not off else f"{len(off)} of {checked} signal pins of {block.getName()}"
                f" off the tracks of their layer: {', '.join(off[:4])}")


# Pins

def pin_sides(block):
    die = box_um(block, block.getDieArea())
    tolerance = 0.1
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            sides[plain(bterm.getName())] = (None, None, None)
            continue
        box = box_um(block, bterm.getBBox())
        if box[3] >= die[3] - tolerance:
            side = "north"
        elif box[1] <= die[1] + tolerance:
            side = "south"
        elif box[0] <= die[0] + tolerance:
            side = "west"
        elif box[2] >= die[2] - tolerance:
            side = "east"
        else:
            side = "inside"
        sides[plain(bterm.getName())] = (side, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return sides


def judge_pins_inside(check, block):
    die = box_um(block, block.getDieArea())
    outside = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                box = box_um(block, shape)
                if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                    outside.append(plain(bterm.getName()))
    outside = sorted(set(outside))
    check.judge("pins inside the die", not outside,
                "every pin shape inside the die" if not outside
                else f"{len(outside)} pins reach outside the die: {', '.join(outside[:6])}")


def judge_side(check, item, sides, pattern, wanted):
    names = sorted(name for name in sides if re.match(pattern, name))
    if not names:
        check.fail(item, f"no pin matches {pattern}")
        return
    wrong = [f"{name} ({sides[name][0] or 'not placed'})" for name in names if sides[name][0] != wanted]
    check.judge(item, not wrong, f"{len(names) - len(wrong)} of {len(names)} pins on the {wanted} edge"
                + (f", off it: {', '.join(wrong[:6])}" if wrong else ""))


def check_bank_order(check, sides, bus):
    banks = {}
    for name, (side, x, y) in sides.items():
        match = re.match(rf"^{bus}\[(\d+)\]$", name)
        if match and x is not None:
            banks.setdefault(int(match.group(1)) // 64, []).append(x)
    if len(banks) < 2:
        check.fail(f"{bus} order", "fewer than two banks of pins found")
        return
    order = sorted(banks)
    crossed = [f"bank {low} reaches {max(banks[low]):.2f} um, bank {high} starts at {min(banks[high]):.2f} um"
               for low, high in zip(order, order[1:]) if max(banks[low]) > min(banks[high])]
    check.judge(f"{bus} order", not crossed,
                f"{len(order)} banks of 64 bits in bank order from west to east" if not crossed else crossed[0])


def check_pins_port(check, block):
    sides = pin_sides(block)
    unplaced = [name for name, value in sides.items() if value[0] is None]
    check.judge("pins placed", not unplaced, f"{len(sides) - len(unplaced)} of {len(sides)} signal pins placed"
                + (f", missing {', '.join(unplaced[:6])}" if unplaced else ""))
    judge_pins_inside(check, block)
    judge_side(check, "link pins", sides, r"^(port_rst_n|rx_|tx_)", "north")
    judge_side(check, "bus pins", sides, r"^(wr_|rd_|cfg_)", "south")
    # Both clocks enter from the strip, where the tile's clock muxes sit
    judge_side(check, "clock pins", sides, r"^(core_clk|port_clk)$", "south")
    check_bank_order(check, sides, "wr_data")
    check_bank_order(check, sides, "rd_data")
    others = {}
    for name, (side, x, y) in sides.items():
        if not re.match(r"^(core_clk|port_clk|port_rst_n|rx_|tx_|wr_|rd_|cfg_)", name):
            others.setdefault(re.sub(r"\[\d+\]$", "", name), set()).add(side or "not placed")
    for name in sorted(others):
        check.info("pin side", f"{name} on {', '.join(sorted(others[name]))} (no side planned)")


def partitions(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "sms_port":
            match = re.search(r"u_port(\d+)", plain(inst.getName()))
            if match:
                found[int(match.group(1))] = inst
    return found


def check_pins_tile(check, block):
    sides = pin_sides(block)
    unplaced = [name for name, value in sides.items() if value[0] is None]
    check.judge("pins placed", not unplaced, f"{len(sides) - len(unplaced)} of {len(sides)} signal pins placed"
                + (f", missing {', '.join(unplaced[:6])}" if unplaced else ""))
    judge_pins_inside(check, block)
    judge_side(check, "register port pins", sides, r"^cfg_", "west")
    found = partitions(block)
    # The chains of the partitions in the eastern half come out on the east edge, the rest on
    # the west edge
    die = box_um(block, block.getDieArea())
    east_chains = set()
    for port, inst in found.items():
        box = box_um(block, inst.getBBox())
        if box[0] + box[2] > die[0] + die[2]:
            east_chains.update((2 * port, 2 * port + 1))
    east = "|".join(str(chain) for chain in sorted(east_chains)) or "none"
    judge_side(check, "scan pins", sides, rf"^scan_(?!(in|out)\[({east})\]$)", "west")
    if east_chains:
        judge_side(check, "eastern scan pins", sides, rf"^scan_(in|out)\[({east})\]$", "east")
    limit = TARGETS["sms_tile"]["channel_um"]
    for port in range(8):
        edge = "north" if port < 4 else "south"
        judge_side(check, f"link {port} pins", sides, rf"^port{port}_", edge)
        if port in found:
            # The port clock enters beside the link pins, in the channel next to the partition
            box = box_um(block, found[port].getBBox())
            reach = {name: (box[0] - limit, box[2] + limit) if name == f"port{port}_clk" else (box[0], box[2])
                     for name in sides if name.startswith(f"port{port}_")}
            far = [name for name, (low, high) in reach.items()
                   if sides[name][1] is not None and not low <= sides[name][1] <= high]
            check.judge(f"link {port} pins", not far,
                        f"within the span of u_port{port} ({box[0]:.1f} to {box[2]:.1f} um), its clock within"
                        f" {limit:.0f} um of it" + (f", outside: {', '.join(sorted(far)[:4])}" if far else ""))
    if "core_clk" in sides and 1 in found and 2 in found:
        side, x, y = sides["core_clk"]
        west = box_um(block, found[1].getBBox())[2]
        east = box_um(block, found[2].getBBox())[0]
        check.judge("core_clk pin", side == "north" and x is not None and west <= x <= east,
                    f"on the {side} edge at x = {x if x is None else round(x, 2)} um, channel {west:.1f} to {east:.1f} um")
    else:
        check.fail("core_clk pin", "core_clk, u_port1 or u_port2 not found")


# Macros at the tile

def check_tile_macros(check, block, targets):
    die = box_um(block, block.getDieArea())
    found = partitions(block)
    check.judge("partitions", len(found) == targets["partitions"],
                f"{len(found)} sms_port instances named u_port<p>, {targets['partitions']} planned")
    for port, inst in sorted(found.items()):
        wanted = "R0" if port < 4 else "MX"
        check.judge(f"u_port{port} orientation", inst.getOrient() == wanted, f"{inst.getOrient()}, planned {wanted}")

    rows = {"north": [p for p in range(4) if p in found], "south": [p for p in range(4, 8) if p in found]}
    limit = targets["channel_um"]
    for row, members in rows.items():
        boxes = [box_um(block, found[p].getBBox()) for p in members]
        if len(boxes) != 4:
            check.fail(f"{row} row", f"{len(boxes)} partitions found, 4 planned")
            continue
        # The outer channel counts as a top channel: equal for the whole row and within the limit
        target = die[3] if row == "north" else die[1]
        outer = [abs(target - (b[3] if row == "north" else b[1])) for b in boxes]
        even = max(outer) - min(outer) < 0.01 and outer[0] <= limit + 1e-6
        check.judge(f"{row} row", even,
                    f"partitions {outer[0]:.2f} um from the {row} edge, limit {limit:.0f} um" if even
                    else f"partitions {', '.join(f'{v:.2f}' for v in outer)} um from the {row} edge, limit {limit:.0f} um")
        ordered = [b for _, b in sorted(zip([b[0] for b in boxes], boxes))]
        check.judge(f"{row} row", [p for _, p in sorted(zip([b[0] for b in boxes], members))] == members,
                    f"u_port{members[0]} to u_port{members[-1]} from west to east")
        ends = (ordered[0][0] - die[0], die[2] - ordered[-1][2])
        check.judge(f"{row} row", abs(ends[0] - ends[1]) < 0.01 and 0 <= ends[0] <= limit + 1e-6,
                    f"spans {ordered[0][0]:.2f} to {ordered[-1][2]:.2f} um of the tile's {die[0]:.2f} to {die[2]:.2f} um,"
                    f" {ends[0]:.2f} and {ends[1]:.2f} um from its ends, limit {limit:.0f} um")
        gaps = [right[0] - left[2] for left, right in zip(ordered, ordered[1:])]
        check.judge(f"{row} channels", all(0 <= gap <= limit + 1e-6 for gap in gaps),
                    f"{', '.join(f'{gap:.2f}' for gap in gaps)} um between partitions, limit {limit:.0f} um")

    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeram_256x64":
            match = re.search(r"bank\D*?(\d+)", plain(inst.getName()))
            banks[int(match.group(1)) if match else -1 - len(banks)] = inst
    check.judge("banks", sorted(banks) == list(range(targets["banks"])),
                f"{len(banks)} fakeram_256x64 instances with bank indices {sorted(banks)[:3]}..., {targets['banks']} planned")
    wrong = [f"{plain(inst.getName())} {inst.getOrient()}" for inst in banks.values() if inst.getOrient() != "R0"]
    check.judge("bank orientation", not wrong, f"{len(banks) - len(wrong)} of {len(banks)} banks in R0"
                + (f", others: {', '.join(wrong[:4])}" if wrong else ""))
    if sorted(banks) == list(range(targets["banks"])):
        boxes = [box_um(block, banks[b].getBBox()) for b in range(targets["banks"])]
        in_order = all(left[2] <= right[0] for left, right in zip(boxes, boxes[1:]))
        check.judge("bank row", in_order, "banks 0 to 15 in bank order from west to east" if in_order
                    else "banks out of order or overlapping from west to east")
        group = targets["bank_group"]
        inner = [(b, boxes[b][0] - boxes[b - 1][2]) for b in range(1, targets["banks"]) if b % group]
        wide = [f"bank {b} {gap:.2f} um" for b, gap in inner if not 0 <= gap <= limit + 1e-6]
        check.judge("bank channels", not wide,
                    f"{len(inner) - len(wide)} of {len(inner)} channels inside the bank groups at most {limit:.0f} um"
                    + (f", wider: {', '.join(wide[:4])}" if wide else ""))
        between = [f"{boxes[b][0] - boxes[b - 1][2]:.2f}" for b in range(group, targets["banks"], group)]
        check.info("bank channels", f"between groups {', '.join(between)} um, where the shared logic sits")
    for inst in block.getInsts():
        if inst.getMaster().getName() == "fakeregfile_64x64":
            check.info("queue RAM", f"{plain(inst.getName())} in {inst.getOrient()} (no orientation planned)")


# Routing layers

def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def flow_settings(paths):
    patterns = [
        r"\bMAX_ROUTING_LAYER\b\s*[:?]?=\s*\"?(M\d+)",
        r"set_routing_layers\b[^\n]*-(?:signal|clock)\s+\{?\s*M\d+\s*-\s*(M\d+)",
        r"\bset\s+(?:::)?\w*layers\s+\{?\"?M\d+\s*-\s*(M\d+)",
        r"\bset\s+(?:::)?\w*(?:max|top)\w*_layer\s+\"?(M\d+)",
    ]
    found = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for pattern in patterns:
            for match in re.finditer(pattern, text):
                line = text[:match.start()].count("\n") + 1
                found[(path, line)] = match.group(1)
    return [(path, name, line) for (path, line), name in sorted(found.items())]


def check_layers(check, db, block, limit_name, settings):
    tech = db.getTech()
    limit = layer_level(tech, limit_name)
    if limit is None:
        check.fail("routing layers", f"layer {limit_name} not in the technology")
        return
    values = flow_settings(settings)
    if not settings:
        check.fail("routing layers", "no flow settings file given")
    elif not values:
        check.fail("routing layers", f"no routing layer setting found in {', '.join(settings)}")
    for path, name, line in values:
        level = layer_level(tech, name)
        check.judge("routing layers", level is not None and level <= limit,
                    f"{os.path.relpath(path, REPO)}:{line} sets {name}, limit {limit_name}")
    top = block.getMaxRoutingLayer()
    if top > 0:
        name = tech.findRoutingLayer(top).getName()
        check.judge("routing layers", top <= limit, f"database signal layers up to {name}, limit {limit_name}")
    else:
        check.info("routing layers", "the database holds no signal layer range")

    high_pins = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high_pins.add(plain(bterm.getName()))
    check.judge("pin layers", not high_pins, f"every pin on {limit_name} or below" if not high_pins
                else f"{len(high_pins)} pins above {limit_name}, such as {sorted(high_pins)[0]}")

    wired = 0
    high = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layers = [box.getTechLayer()] if not box.isVia() else []
                for layer in layers:
                    if layer is not None and layer.getRoutingLevel() > limit:
                        high.setdefault(layer.getName(), set()).add(plain(net.getName()))
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.setdefault(layer.getName(), set()).add(plain(net.getName()))
    detail = f"{wired} routed signal nets and the supply wires on {limit_name} or below"
    if high:
        detail = "; ".join(f"{len(nets)} nets on {layer}, such as {sorted(nets)[0]}" for layer, nets in high.items())
    check.judge("wire layers", not high, detail)


# Scan chains

def synchronizer_pattern(rtl_dir):
    names = set()
    for file in sorted(os.listdir(rtl_dir)):
        if not file.endswith(".sv"):
            continue
        with open(os.path.join(rtl_dir, file)) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        pattern = r"\b(?:sms_sync|sms_reset_sync)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\("
        names.update(re.findall(pattern, text))
    if not names:
        return None
    alternatives = "|".join(sorted(names))
    return re.compile(rf"(^|[./])({alternatives})(\[\d+\])?[./](stage1|stage2|q)(_reg)?(\[\d+\])?(\$\S*)?$")


def read_chain_report(path):
    chains = {}
    changes = {}
    elements = {}
    design = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "design":
                design = fields[1]
            elif fields[0] == "chain":
                chains[int(fields[1])] = {"in": fields[2], "out": fields[3], "flops": int(fields[5]),
                                          "lockups": int(fields[7])}
            elif fields[0] == "change":
                changes.setdefault(int(fields[1]), []).append((int(fields[2]), fields[3]))
            elif fields[0].isdigit() and len(fields) >= 5 and fields[2] in ("flop", "lockup"):
                domain = " ".join(fields[4:]).strip("{}")
                elements.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3], domain))
            else:
                raise ValueError(f"{path}:{number}: line not understood: {text}")
    return design, chains, changes, elements


def walk_chain(block, chain):
    start = find_port(block, f"scan_in[{chain}]")
    if start is None:
        return None, f"port scan_in[{chain}] missing"
    net = start.getNet()
    steps = []
    seen = set()
    while True:
        if net is None:
            return steps, "unconnected net"
        chain_loads = []
        for load in loads_through_buffers(net):
            if isinstance(load, odb.dbBTerm):
                if re.match(r"^scan_out\[\d+\]$", plain(load.getName())):
                    chain_loads.append(load)
                continue
            master = load.getInst().getMaster().getName()
            pin = load.getMTerm().getName()
            if (SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D"):
                chain_loads.append(load)
        if len(chain_loads) != 1:
            last = steps[-1][1] if steps else f"scan_in[{chain}]"
            names = [plain(load.getName()) if isinstance(load, odb.dbBTerm)
                     else plain(load.getInst().getName()) for load in chain_loads]
            return steps, f"after {plain(last)} the chain reaches {len(chain_loads)} scan inputs" \
                + (f" ({', '.join(names[:4])})" if names else "")
        load = chain_loads[0]
        if isinstance(load, odb.dbBTerm):
            return steps, plain(load.getName())
        inst = load.getInst()
        if inst.getId() in seen:
            return steps, f"loop at {plain(inst.getName())}"
        seen.add(inst.getId())
        master = inst.getMaster().getName()
        kind = "flop" if SCAN_FLOP.match(master) else "lockup"
        steps.append((kind, inst.getName(), clock_domain(pin_net(inst, "CLK")), inst))
        net = pin_net(inst, "QN" if kind == "flop" else "Q")


def check_synchronizers(check, block):
    plain_flops = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    first = {}
    for inst in plain_flops:
        output = pin_net(inst, "QN") or pin_net(inst, "Q")
        loads = loads_through_buffers(output) if output else []
        sequential = [load for load in loads if not isinstance(load, odb.dbBTerm)
                      and load.getInst().getMaster().isSequential()]
        if len(loads) == 1 and len(sequential) == 1 and PLAIN_FLOP.match(sequential[0].getInst().getMaster().getName()) \
                and sequential[0].getMTerm().getName() == "D":
            first[inst.getId()] = clock_domain(pin_net(inst, "CLK"))
    strays = []
    for inst in plain_flops:
        if inst.getId() in first:
            continue
        source = source_through_buffers(pin_net(inst, "D"))
        if isinstance(source, odb.dbITerm) and source.getInst().getId() in first \
                and first[source.getInst().getId()] == clock_domain(pin_net(inst, "CLK")):
            continue
        strays.append(plain(inst.getName()))
    check.judge("plain flops", not strays,
                f"{len(plain_flops)} flops outside the chains, {len(first)} synchronizer first stages"
                + (f"; not a synchronizer stage: {', '.join(strays[:6])}" if strays else ""))

    # A scan flop that takes a flop of another clock straight into its D and feeds one flop of its
    # own clock is a synchronizer stage that the swap did not recognise
    domains = {}
    suspects = []
    for inst in block.getInsts():
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            continue
        source = source_through_buffers(pin_net(inst, "D"))
        if not isinstance(source, odb.dbITerm):
            continue
        launcher = source.getInst()
        if not (SCAN_FLOP.match(launcher.getMaster().getName()) or PLAIN_FLOP.match(launcher.getMaster().getName())):
            continue
        for member in (inst, launcher):
            if member.getId() not in domains:
                domains[member.getId()] = clock_domain(pin_net(member, "CLK"))
        if domains[inst.getId()] == domains[launcher.getId()]:
            continue
        loads = [load for load in loads_through_buffers(pin_net(inst, "QN"))
                 if isinstance(load, odb.dbBTerm) or load.getMTerm().getName() != "SI"
                 and not LATCH.match(load.getInst().getMaster().getName())]
        if len(loads) == 1 and isinstance(loads[0], odb.dbITerm) and loads[0].getMTerm().getName() == "D" \
                and loads[0].getInst().getMaster().isSequential():
            suspects.append(plain(inst.getName()))
    check.judge("scan flops at crossings", not suspects,
                "no scan flop takes another clock's flop straight into a single flop" if not suspects
                else f"{len(suspects)} scan flops look like synchronizer stages: {', '.join(suspects[:6])}")
    return set(first)


def check_scan(check, block, targets, report_path, rtl_dir):
    planned = targets["chains"]
    try:
        design, chains, changes, elements = read_chain_report(report_path)
    except (OSError, ValueError, IndexError) as error:
        check.fail("chain report", str(error))
        return
    check.judge("chain report", design == block.getName(), f"{os.path.relpath(report_path, REPO)} is for {design}")
    check.judge("chain count", sorted(chains) == planned,
                f"chains {sorted(chains)} in the report, planned {planned}")

    first_stages = check_synchronizers(check, block)
    pattern = synchronizer_pattern(rtl_dir)
    if pattern is None:
        check.fail("synchronizers", f"no synchronizer instance found in {rtl_dir}")

    scan_flops = {inst.getId(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    chained = {}
    lengths = {}
    for chain in planned:
        steps, end = walk_chain(block, chain)
        if steps is None:
            check.fail(f"chain {chain}", end)
            continue
        flops = [step for step in steps if step[0] == "flop"]
        lengths[chain] = len(flops)
        check.judge(f"chain {chain} ends", end == f"scan_out[{chain}]",
                    f"scan_in[{chain}] through {len(steps)} cells to {end}")
        for step in flops:
            chained.setdefault(step[3].getId(), []).append(chain)
        centres = [box_um(block, step[3].getBBox()) for step in steps]
        centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in centres]
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(centres, centres[1:]))
        check.info(f"chain {chain} length", f"{length / 1000:.2f} mm from cell to cell, "
                   f"{length / max(len(steps) - 1, 1):.2f} um a link")

        changes_found = 0
        faults = []
        for index, step in enumerate(steps):
            kind, name, domain, inst = step
            if kind == "lockup":
                before = steps[index - 1] if index > 0 else None
                after = steps[index + 1] if index + 1 < len(steps) else None
                if before is None or after is None or before[0] != "flop" or after[0] != "flop":
                    faults.append(f"{plain(name)} is not between two flops")
                elif not (before[2] == domain and after[2] != domain):
                    faults.append(f"{plain(name)} on {domain} between {before[2]} and {after[2]}")
                else:
                    changes_found += 1
            elif index > 0 and steps[index - 1][0] == "flop" and steps[index - 1][2] != domain:
                faults.append(f"{plain(steps[index - 1][1])} ({steps[index - 1][2]}) feeds {plain(name)} ({domain}) without a lockup latch")
            if pattern is not None and pattern.search(plain(name)):
                faults.append(f"{plain(name)} is a synchronizer flop")
            if inst.getId() in first_stages:
                faults.append(f"{plain(name)} is a synchronizer's first stage")
        check.judge(f"chain {chain} lockups", not faults,
                    f"{changes_found} domain changes, each through a lockup latch on the launching clock"
                    if not faults else "; ".join(faults[:4]))
        domains = sorted({step[2] for step in flops})
        if "domains" in targets:
            check.judge(f"chain {chain} domains", domains == targets["domains"],
                        f"crosses {', '.join(domains)}, planned {', '.join(targets['domains'])}")
        else:
            check.info(f"chain {chain} domains", ", ".join(domains))

        listed = [(kind, name) for _, kind, name, _ in sorted(elements.get(chain, []))]
        traced = [(step[0], step[1]) for step in steps]
        if listed == traced:
            check.ok(f"chain {chain} report", f"{len(listed)} cells in the order of the netlist")
        else:
            mismatch = next((i for i, (a, b) in enumerate(zip(listed, traced)) if a != b), min(len(listed), len(traced)))
            check.fail(f"chain {chain} report", f"report and netlist differ at position {mismatch}"
                       f" ({len(listed)} listed, {len(traced)} traced)")
        if chain in chains:
            summary = chains[chain]
            good = summary["flops"] == len(flops) and summary["lockups"] == changes_found
            check.judge(f"chain {chain} report", good,
                        f"header gives {summary['flops']} flops and {summary['lockups']} lockups")

    # Scan enables: every scan flop and clock gate from the scan_en port, through buffers only
    enables = [inst for inst in block.getInsts()
               if SCAN_FLOP.match(inst.getMaster().getName()) or inst.getMaster().getName().startswith("ICG")]
    stray_enables = []
    for inst in enables:
        source = source_through_buffers(pin_net(inst, "SE"))
        if not (isinstance(source, odb.dbBTerm) and plain(source.getName()) == "scan_en"):
            stray_enables.append(plain(inst.getName()))
    check.judge("scan enables", not stray_enables,
                f"{len(enables) - len(stray_enables)} of {len(enables)} scan flops and clock gates take SE from scan_en"
                + (f"; not from scan_en: {', '.join(stray_enables[:6])}" if stray_enables else ""))

    missing = [plain(inst.getName()) for key, inst in scan_flops.items() if key not in chained]
    doubled = [plain(scan_flops[key].getName()) for key, where in chained.items() if len(where) > 1]
    check.judge("scan flops", not missing and not doubled,
                f"{len(scan_flops)} SDFH, {len(scan_flops) - len(missing)} in exactly one chain"
                + (f"; in no chain: {', '.join(missing[:6])}" if missing else "")
                + (f"; in two chains: {', '.join(doubled[:6])}" if doubled else ""))
    if len(lengths) == len(planned):
        values = list(lengths.values())
        check.judge("chain balance", max(values) - min(values) <= 1,
                    ", ".join(f"chain {c} {n} flops" for c, n in lengths.items()))


def check_tile_passthrough(check, block):
    found = partitions(block)
    faults = []
    checked = 0
    for port, inst in sorted(found.items()):
        for chain in range(2):
            number = 2 * port + chain
            top_in = find_port(block, f"scan_in[{number}]")
            pin_in = inst.findITerm(f"scan_in[{chain}]")
            if top_in is None or pin_in is None:
                faults.append(f"scan_in[{number}] or u_port{port}/scan_in[{chain}] missing")
                continue
            reached = [load for load in loads_through_buffers(top_in.getNet()) if load == pin_in] \
                if top_in.getNet() else []
            if not reached:
                faults.append(f"scan_in[{number}] does not reach u_port{port}/scan_in[{chain}]")
            pin_out = inst.findITerm(f"scan_out[{chain}]")
            top_out = find_port(block, f"scan_out[{number}]")
            if pin_out is None or top_out is None:
                faults.append(f"u_port{port}/scan_out[{chain}] or scan_out[{number}] missing")
                continue
            source = source_through_buffers(top_out.getNet()) if top_out.getNet() else None
            if source != pin_out:
                faults.append(f"scan_out[{number}] is not driven by u_port{port}/scan_out[{chain}]")
            checked += 1
    check.judge("partition chains", not faults and checked == 16,
                f"{checked} partition chains pass through scan_in and scan_out 0 to 15"
                if not faults else "; ".join(faults[:4]))


# Level

def run(arguments):
    level = arguments.level
    targets = TARGETS[level]
    check = Check(level)
    limits_path = arguments.limits or os.path.join(REPO, "signoff", f"{level}.limits.toml")
    try:
        with open(limits_path, "rb") as stream:
            top_layer = tomllib.load(stream)["routing"]["top_layer"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        check.fail("limits", f"no [routing] top_layer in {limits_path}: {error}")
        top_layer = None

    try:
        db, block = load(arguments.db, arguments.lef)
    except Exception as error:
        check.fail("database", f"cannot read {arguments.db}: {error}")
        return check
    check.judge("database", block.getName() == level, f"{arguments.db} holds {block.getName()}")
    floorplan_block = None
    floorplan_label = "the placed database"
    if arguments.floorplan:
        try:
            floorplan_db, floorplan_block = load(arguments.floorplan, arguments.lef)
            floorplan_label = os.path.relpath(arguments.floorplan, REPO)
        except Exception as error:
            check.fail("floorplan", f"cannot read {arguments.floorplan}: {error}")

    check_outline(check, block, targets, floorplan_block, floorplan_label)
    check_keepouts(check, block, planned=(level == "sms_tile"))
    check_macro_pin_tracks(check, block, planned=(level == "sms_tile"))
    check_top_pin_tracks(check, block)
    if level == "sms_port":
        check_pins_port(check, block)
    else:
        check_pins_tile(check, block)
        check_tile_macros(check, block, targets)
    check_scan(check, block, targets, arguments.chains, arguments.rtl)
    if level == "sms_tile":
        check_tile_passthrough(check, block)
    if top_layer:
        check_layers(check, db, block, top_layer, arguments.settings)
    return check


def parse(argv):
    parser = argparse.ArgumentParser(prog="check_floorplan")
    parser.add_argument("--level", choices=sorted(TARGETS))
    parser.add_argument("--db", help="placed database (.odb) or DEF")
    parser.add_argument("--floorplan", help="database (.odb) or DEF after the floorplan, for utilization")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF, such as a partition's")
    parser.add_argument("--chains", help="chain report written by the stitch")
    parser.add_argument("--settings", action="append", default=[], help="flow setting files that set the layers")
    parser.add_argument("--limits", help="limits file, signoff/<level>.limits.toml by default")
    parser.add_argument("--rtl", default=os.path.join(REPO, "rtl"))
    parser.add_argument("--selftest", help="folder of bad cases, each expected to fail")
    return parser.parse_args(argv)


# Self-test: each case edits the files of a good base case and names the failure it expects

def read_case(path):
    case = {"edits": [], "expect": [], "base": None, "pass": False}
    with open(path) as stream:
        lines = stream.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key == "base":
            case["base"] = value.strip()
        elif key == "expect":
            case["expect"].append(value.strip())
        elif key == "pass":
            case["pass"] = True
        elif key == "edit":
            old = []
            new = []
            target = old
            while index < len(lines) and lines[index] != "end":
                if lines[index] == "with":
                    target = new
                else:
                    target.append(lines[index])
                index += 1
            index += 1
            case["edits"].append((value.strip(), "\n".join(old), "\n".join(new)))
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    return case


def selftest(folder):
    import shutil
    import subprocess

    cases = sorted(name for name in os.listdir(folder) if name.endswith(".case"))
    if not cases:
        print(f"FAIL selftest: no case in {folder}")
        return 1
    passed = 0
    failed = 0
    for name in cases:
        case = read_case(os.path.join(folder, name))
        base_dir = os.path.join(folder, case["base"] or "")
        problem = None
        fail_lines = []
        code = None
        with tempfile.TemporaryDirectory() as work_dir:
            if not case["base"] or not os.path.isdir(base_dir):
                problem = f"base case {case['base']} not found"
            else:
                for file in os.listdir(base_dir):
                    shutil.copy(os.path.join(base_dir, file), work_dir)
            for file, old, new in case["edits"] if problem is None else []:
                path = os.path.join(work_dir, file)
                with open(path) as stream:
                    text = stream.read()
                if text.count(old) != 1:
                    problem = f"edit of {file} matches {text.count(old)} times"
                    break
                with open(path, "w") as stream:
                    stream.write(text.replace(old, new))
            if problem is None:
                with open(os.path.join(work_dir, "arguments")) as stream:
                    words = stream.read().split()
                words = [os.path.join(work_dir, w) if os.path.exists(os.path.join(work_dir, w)) else w for w in words]
                command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + words
                try:
                    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=REPO)
                    code = result.returncode
                    fail_lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
                    if code != 0 and not fail_lines:
                        problem = f"exit {code} with no FAIL line: {(result.stderr or result.stdout)[-300:]}"
                except subprocess.TimeoutExpired:
                    problem = "timed out"
        if problem:
            verdict, detail = False, problem
        elif case["pass"]:
            verdict = code == 0 and not fail_lines
            detail = "passes" if verdict else f"fails: {fail_lines[0] if fail_lines else code}"
        else:
            unmatched = [e for e in case["expect"] if not any(e in line for line in fail_lines)]
            verdict = code != 0 and bool(case["expect"]) and not unmatched
            detail = f"fails as expected: {next(l for l in fail_lines if case['expect'][0] in l)}" if verdict else \
                f"expected a failure with '{(unmatched or ['?'])[0]}', got {fail_lines[:2] or 'a pass'}"
        print(f"{'PASS' if verdict else 'FAIL'} {name[:-5]}: {detail}")
        passed += verdict
        failed += not verdict
    print(f"check_floorplan selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    arguments = parse(argv)
    if arguments.selftest:
        return selftest(arguments.selftest)
    for option in ("level", "db", "chains"):
        if getattr(arguments, option) is None:
            print(f"FAIL arguments: --{option} is required")
            return 1
    check = run(arguments)
    print(f"check_floorplan {arguments.level}: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
