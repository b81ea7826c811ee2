include = "signoff/sms_port.limits.toml"
design = "designs/sms_port.json"

[files]
synth = "build/sms_port/synth.v"
odb = "build/sms_port/final.odb"
gds = "build/sms_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sms_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sms_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Port budgets of the partition (the architecture's Boundary timing). The bus pins get 40% of
# the core period inside and the link pins the tile's 783 ps less 60 ps of top wire.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.723]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.723]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clock-domain crossings and asynchronous inputs (the architecture's Ingress, Egress and Resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n"]
modes = ["func"]
reason = "raw resets, each into its own domain's reset synchronizer and, through their AND, into the crossing reset synchronizers of both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray_reg", "u_egress_fifo.write_gray_reg", "u_egress_fifo.read_gray_reg"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop synchronizer; the ingress read pointer has no reader because the link has no back-pressure"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.storage_reg", "u_egress_fifo.storage_reg"]
reason = "FIFO words, with no reset, written only out of reset into a free entry and held until the reader has taken them or is in reset; the synchronized write pointer lets the reader take them"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of a chain drives scan_out, which the tile reads only in shift mode"

# Scan lockup latches between the port and core parts of each chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch at each change of clock domain in a scan chain, open while its launching clock is low"

# Only the route entry's four bits of the configuration write data are used, and the chains'
# inputs are read by the stitched scan flops only after layout
[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "a partition register is at most four bits wide (route entry: valid and output port), so cfg_wdata[31:4] are not read"
