include = "signoff/sms_tile.limits.toml"
design = "design.json"
# The tile holds eight partition abstracts, 17 SRAMs and about 53,000 placed cells of its own (taps
# and hold buffers included) on about 21 times the partition's die, so the tools' time-outs are tripled
patience = 3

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

# In shift every register behind the functional outputs shifts on scan_clk, and the tester
# samples those ports on that clock with the scan ports' budget. The functional inputs are
# stored by no register in shift and are timed there as asynchronous inputs (the shift SDC).
[[timing.port]]
name = "port*_tx_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_ack"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_rdata*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's two chains after global placement; the partitions' chains come with their abstract"

# Clock-domain crossings and asynchronous inputs of the top (the plan's Register port and Resets).
# The partitions' own crossings are judged in the partition's run.
# The raw resets also enter the hardened partitions, whose inside this run takes as a black box.
# Each partition pin feeds the partition's own two-flop reset synchronizers, which its own run
# judges under the reset scheme (run port_route_2).
[[crossing]]
scheme = "other"
from = ["core_rst_n", "port*_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.port_rst_n"]
modes = ["func"]
reason = "a raw reset into a partition pin, behind which the partition's own reset synchronizers stand, judged in the partition's run"

# The port resets enter the partitions alone, so the entry above takes every one of their crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "raw resets, each into a two-flop reset synchronizer of every domain of the top that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_reg_port.acknowledge_reg"]
reason = "the register port's level request and acknowledge, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write_reg", "u_reg_port.request_addr_reg", "u_reg_port.request_wdata_reg", "u_reg_port.response_reg"]
reason = "request fields and read data, with no reset, held from before the request or acknowledge that qualifies them until it has been seen through its synchronizer"

# Scan lockup latches of the top's two chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch at each change of clock domain in a scan chain, open while its launching clock is low"
