# Floorplan and scan targets of each placed level, and the check's own bad cases

CHECK_FLOORPLAN := openroad -python -exit scripts/check_floorplan.py
PORT_PLACED ?= build/sms_port/place.odb
TILE_PLACED ?= build/sms_tile/place.odb

.PHONY: check-floorplan check-floorplan-port check-floorplan-tile check-floorplan-selftest
check-floorplan: check-floorplan-port check-floorplan-tile

check-floorplan-port:
	$(CHECK_FLOORPLAN) --level sms_port --db $(PORT_PLACED) --floorplan build/sms_port/floorplan.odb \
	  --chains build/sms_port/scan_chains.txt --settings flow/sms_port/setup.tcl

check-floorplan-tile:
	$(CHECK_FLOORPLAN) --level sms_tile --db $(TILE_PLACED) --floorplan build/sms_tile/floorplan.odb \
	  --chains build/sms_tile/scan_chains.txt --settings flow/sms_tile/setup.tcl

check-floorplan-selftest:
	$(CHECK_FLOORPLAN) --selftest tests/cases/floorplan

# Gate-level scan shift and reset simulations of the final netlists
GATE_SIM := python3 scripts/gate_sim.py
PORT_NETLIST ?= build/sms_port/final.v
TILE_NETLIST ?= build/sms_tile/final.v
MACRO_MODELS := --extra macros/fakeram_256x64.sv --extra macros/fakeregfile_64x64.sv
TILE_CLOCKS := --clock-period core_clk=0.941 --clock-period cfg_clk=10 --clock-period scan_clk=10 \
  $(foreach p,0 1 2 3 4 5 6 7,--clock-period port$(p)_clk=1.2045)

.PHONY: scan-shift scan-shift-port scan-shift-tile reset-unknowns reset-unknowns-port reset-unknowns-tile gate-sim-selftest
scan-shift: scan-shift-port scan-shift-tile
reset-unknowns: reset-unknowns-port reset-unknowns-tile

scan-shift-port:
	$(GATE_SIM) shift --top sms_port --netlist $(PORT_NETLIST) --chains build/sms_port/scan_chains.txt \
	  --clock core_clk --clock port_clk --work build/gate_sim/sms_port.shift

scan-shift-tile:
	$(GATE_SIM) shift --top sms_tile --netlist $(TILE_NETLIST) --extra $(PORT_NETLIST) $(MACRO_MODELS) \
	  --chains build/sms_tile/scan_chains.txt --partition-chains build/sms_port/scan_chains.txt \
	  --clock scan_clk --work build/gate_sim/sms_tile.shift

reset-unknowns-port:
	$(GATE_SIM) reset --top sms_port --netlist $(PORT_NETLIST) \
	  --clock-period core_clk=0.941 --clock-period port_clk=1.2045 \
	  --control '^(tx_valid|tx_last|wr_req|wr_dest|rd_credit)$$' --work build/gate_sim/sms_port.reset

reset-unknowns-tile:
	$(GATE_SIM) reset --top sms_tile --netlist $(TILE_NETLIST) --extra $(PORT_NETLIST) $(MACRO_MODELS) \
	  $(TILE_CLOCKS) --control '^(cfg_ack|port[0-7]_tx_valid|port[0-7]_tx_last)$$' --work build/gate_sim/sms_tile.reset

gate-sim-selftest:
	$(GATE_SIM) selftest --work build/gate_sim/selftest

# Well taps of the tile's GDS with the partitions' own taps counted, standing in for sign-off's
# lvs 'wells' item at the tile (signoff/pending), and the check's bad cases
CHECK_WELLS := $(PYTHON_EXE) scripts/check_wells.py
.PHONY: check-wells-tile check-wells-selftest
check-wells-tile:
	$(CHECK_WELLS) --gds build/sms_tile/final.gds --top sms_tile

check-wells-selftest:
	$(CHECK_WELLS) --selftest build/check_wells_selftest
