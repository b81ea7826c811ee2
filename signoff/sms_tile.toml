include = "signoff/sms_tile.limits.toml"
design = "design.json"

[files]
synth = "build/sms_tile/synth.v"
odb = "build/sms_tile/final.odb"
gds = "build/sms_tile/final.gds"

# The hardened partition, placed eight times, as its abstract and its own RTL
[[macro]]
name = "sms_port"
lef = "build/sms_port/abstract/sms_port.lef"
gds = "build/sms_port/final.gds"
lib = { slow = "build/sms_port/abstract/sms_port_func_SS.lib", typical = "build/sms_port/abstract/sms_port_func_TT.lib", fast = "build/sms_port/abstract/sms_port_func_FF.lib" }
model = ["rtl/sms_port.sv"]

# The kit's models OR a write into the old word and give the regfile other pins than its
# Liberty, so the project's own models stand in
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sms_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sms_tile_shift.sdc"]

# In shift every register behind the functional ports shifts on scan_clk, and the tester drives
# and samples those ports on that clock with the scan ports' budget
[[timing.port]]
name = "port*_rx_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "port*_tx_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Outside test the scan outputs carry nothing, but they toggle, so the functional mode holds them
# to a core period with 100 ps left for the outside
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's two chains after global placement; the partitions' chains come with their abstract"
