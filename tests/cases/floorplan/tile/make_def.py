# Writes design.def, a small sms_tile that meets the floorplan and scan targets
import os

UM = 1000
lines = []


def um(value):
    return int(round(value * UM))


# Tracks of M3 to M5, as the platform sets them: layer, x offset and pitch, y offset and pitch
TRACKS = [
    ("M3", 0.009, 0.036, 0.009, 0.036),
    ("M4", 0.009, 0.036, 0.012, 0.048),
    ("M5", 0.012, 0.048, 0.012, 0.048),
]
M4_OFFSET = um(0.012)
M4_PITCH = um(0.048)
PORT_HEIGHT = um(60)

# Partitions: two rows of four, 8 um apart, north R0 and south MX
# A mirrored partition has its M4 pins at y = origin + height - y_pin, and its height of 60 um puts them
# half a pitch off the tracks at y = 0. The south row is raised to the lowest origin that puts them back.
south_y = (2 * M4_OFFSET - PORT_HEIGHT) % M4_PITCH
components = []
for port in range(8):
    column = port % 4
    north = port < 4
    components.append(f"  - u_port{port} sms_port + FIXED ( {um(128 * column)} {um(210) if north else south_y} )"
                      f" {'N' if north else 'FS'} + HALO 1000 1000 1000 1000 ;")

# Banks: four under each partition column, each with a 10 um channel on its west side
for bank in range(16):
    group, slot = divmod(bank, 4)
    x = 128 * group + 10 + slot * 26.72
    components.append(f"  - u_bank{bank}.u_ram fakeram_256x64 + FIXED ( {um(x)} {um(114)} ) N"
                      f" + HALO 1000 1000 1000 1000 ;")
# Queue RAM between bank groups 1 and 2, its origin on the M4 pitch
queue_y = M4_PITCH * round(um(121) / M4_PITCH)
components.append(f"  - u_queue_ram.u_ram fakeregfile_64x64 + FIXED ( {um(246)} {queue_y} ) N + HALO 1000 1000 1000 1000 ;")

# Top flops: chain 16 crosses from cfg_clk to core_clk, chain 17 stays on core_clk
flops = [
    ("u_reg_port.request_reg", 20, 90.0),
    ("scan_lockup_16_0", 22, 90.0),
    ("u_reg_port.core_request_reg", 24, 90.0),
    ("u_slot_arbiter.write_slot_reg", 250, 100.0),
    ("u_slot_arbiter.read_slot_reg", 253, 100.0),
]
for name, x, y in flops:
    master = "DLLx1_ASAP7_75t_R" if name.startswith("scan_lockup") else "SDFHx1_ASAP7_75t_R"
    components.append(f"  - {name} {master} + PLACED ( {um(x)} {um(y)} ) N ;")

# Pins: links beside their partition, core_clk in the channel between u_port1 and u_port2,
# register port and scan on the west edge but for the eastern partitions' chains
pins = []


def on_track(layer, axis, position):
    _, x_offset, x_pitch, y_offset, y_pitch = next(entry for entry in TRACKS if entry[0] == layer)
    offset, pitch = (um(x_offset), um(x_pitch)) if axis == "x" else (um(y_offset), um(y_pitch))
    return offset + pitch * round((um(position) - offset) / pitch)


# Each pin shape is centred on its placement, which is moved to the nearest track of its layer
def pin(name, direction, side, position):
    if side == "north":
        shape, place = "( -12 -60 ) ( 12 0 )", f"( {on_track('M5', 'x', position)} {um(270)} )"
        layer = "M5"
    elif side == "south":
        shape, place = "( -12 0 ) ( 12 60 )", f"( {on_track('M5', 'x', position)} 0 )"
        layer = "M5"
    elif side == "east":
        shape, place = "( -60 -12 ) ( 0 12 )", f"( {um(504)} {on_track('M4', 'y', position)} )"
        layer = "M4"
    else:
        shape, place = "( 0 -12 ) ( 60 12 )", f"( 0 {on_track('M4', 'y', position)} )"
        layer = "M4"
    pins.append(f"  - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                f"    + LAYER {layer} {shape} + PLACED {place} N ;")


for port in range(8):
    side = "north" if port < 4 else "south"
    base = 128 * (port % 4)
    pin(f"port{port}_clk", "INPUT", side, base + 5)
    pin(f"port{port}_rx_valid", "INPUT", side, base + 10)
    pin(f"port{port}_tx_valid", "OUTPUT", side, base + 15)
pin("core_clk", "INPUT", "north", 252)
# the chains of the eastern partitions (2 and 3, 6 and 7) on the east edge
east_chains = [2 * p + c for p in (2, 3, 6, 7) for c in (0, 1)]
west = ["cfg_clk", "cfg_req", "cfg_ack", "scan_clk", "scan_en", "scan_mode"]
west += [f"scan_in[{i}]" for i in range(18) if i not in east_chains]
west += [f"scan_out[{i}]" for i in range(18) if i not in east_chains]
for index, name in enumerate(west):
    direction = "OUTPUT" if name.startswith("scan_out") or name == "cfg_ack" else "INPUT"
    pin(name, direction, "west", 70 + 3 * index)
east = [f"scan_in[{i}]" for i in east_chains] + [f"scan_out[{i}]" for i in east_chains]
for index, name in enumerate(east):
    direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
    pin(name, direction, "east", 70 + 3 * index)

# Nets
nets = []
for port in range(8):
    for chain in range(2):
        number = 2 * port + chain
        nets.append(f"  - scan_in[{number}] ( PIN scan_in[{number}] ) ( u_port{port} scan_in[{chain}] ) ;")
        nets.append(f"  - scan_out[{number}] ( PIN scan_out[{number}] ) ( u_port{port} scan_out[{chain}] ) ;")
nets += [
    "  - cfg_clk ( PIN cfg_clk ) ( u_reg_port.request_reg CLK ) ( scan_lockup_16_0 CLK ) ;",
    "  - core_clk ( PIN core_clk ) ( u_reg_port.core_request_reg CLK ) ( u_slot_arbiter.write_slot_reg CLK )"
    " ( u_slot_arbiter.read_slot_reg CLK ) ;",
    "  - scan_en ( PIN scan_en ) ( u_reg_port.request_reg SE ) ( u_reg_port.core_request_reg SE )"
    " ( u_slot_arbiter.write_slot_reg SE ) ( u_slot_arbiter.read_slot_reg SE ) ;",
    "  - scan_in[16] ( PIN scan_in[16] ) ( u_reg_port.request_reg SI ) ;",
    "  - n_request ( u_reg_port.request_reg QN ) ( scan_lockup_16_0 D ) ( u_reg_port.core_request_reg D ) ;",
    "  - scan_lockup_16_0_q ( scan_lockup_16_0 Q ) ( u_reg_port.core_request_reg SI ) ;",
    "  - scan_out[16] ( PIN scan_out[16] ) ( u_reg_port.core_request_reg QN ) ;",
    "  - scan_in[17] ( PIN scan_in[17] ) ( u_slot_arbiter.write_slot_reg SI ) ;",
    "  - n_write_slot ( u_slot_arbiter.write_slot_reg QN ) ( u_slot_arbiter.read_slot_reg SI )"
    " ( u_slot_arbiter.read_slot_reg D ) ;",
    "  - scan_out[17] ( PIN scan_out[17] ) ( u_slot_arbiter.read_slot_reg QN ) ( u_slot_arbiter.write_slot_reg D ) ;",
    "  - cfg_req ( PIN cfg_req ) ( u_reg_port.request_reg D ) ;",
]
for name in ["cfg_ack", "scan_clk", "scan_mode"] + [f"port{p}_{s}" for p in range(8) for s in ("clk", "rx_valid", "tx_valid")]:
    nets.append(f"  - {name} ( PIN {name} ) ;")

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "design.def"), "w") as stream:
    stream.write("# Written by make_def.py\n")
    stream.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN sms_tile ;\n')
    stream.write("UNITS DISTANCE MICRONS 1000 ;\n")
    stream.write(f"DIEAREA ( 0 0 ) ( {um(504)} {um(270)} ) ;\n\n")
    stream.write(f"ROW row_0 asap7sc7p5t 0 {um(90)} N DO 9333 BY 1 STEP 54 0 ;\n")
    stream.write(f"ROW row_1 asap7sc7p5t 0 {um(100)} N DO 9333 BY 1 STEP 54 0 ;\n\n")
    for layer, x_offset, x_pitch, y_offset, y_pitch in TRACKS:
        stream.write(f"TRACKS X {um(x_offset)} DO {(um(504) - um(x_offset)) // um(x_pitch) + 1} STEP {um(x_pitch)}"
                     f" LAYER {layer} ;\n")
        stream.write(f"TRACKS Y {um(y_offset)} DO {(um(270) - um(y_offset)) // um(y_pitch) + 1} STEP {um(y_pitch)}"
                     f" LAYER {layer} ;\n")
    stream.write("\n")
    stream.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n\n")
    stream.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n\n")
    stream.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\n\nEND DESIGN\n")
