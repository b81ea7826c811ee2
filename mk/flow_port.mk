# Port partition sms_port: synthesis to placement, picture, abstracts and the early sign-off run

PORT := sms_port
PORT_BUILD := $(BUILD)/$(PORT)
PORT_SETUP := flow/$(PORT)/setup.tcl
PORT_RTL := $(shell jq -r '.files[]' designs/$(PORT).json)
PORT_COMMON := flow/common/platform.tcl flow/common/openroad.tcl $(PORT_SETUP)
PORT_CORNERS := SS TT FF
PORT_MODES := func shift
PORT_ABSTRACT := $(PORT_BUILD)/abstract
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
PORT_LIBS := $(foreach mode,$(PORT_MODES),$(foreach corner,$(PORT_CORNERS),$(PORT_ABSTRACT)/$(PORT)_$(mode)_$(corner).lib))

.PHONY: synth-port floorplan-port place-port picture-port abstract-port early-port count-port clean-port port-force
.PHONY: cts-port grt-port route-port gds-port final-picture-port
synth-port: $(PORT_BUILD)/synth.v
floorplan-port: $(PORT_BUILD)/floorplan.odb
place-port: $(PORT_BUILD)/place.odb
cts-port: $(PORT_BUILD)/clock.odb
grt-port: $(PORT_BUILD)/global_route.odb
route-port: $(PORT_BUILD)/final.odb
gds-port: $(PORT_BUILD)/final.gds
final-picture-port: $(PORT_BUILD)/final.png
picture-port: $(PORT_BUILD)/place.png
abstract-port: $(PORT_ABSTRACT)/$(PORT).lef $(PORT_LIBS)

# A stage reruns when the content of its inputs changes, not their dates, since every session
# lays the checkout anew. Its .inputs file lists the inputs' hashes and the tools' versions, and
# is rewritten only when that list changes.
define port_hash_inputs
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

port-force:

# OpenROAD's log leaves out a script's own error, so the whole output is kept
define port_openroad
	$(1) openroad -no_init -exit $(2) > $(3) 2>&1 || { grep -v STA-1212 $(3) | tail -20; exit 1; }
endef

# Synthesis
$(PORT_BUILD)/synth.inputs: port-force
	$(call port_hash_inputs,$(PORT_RTL) designs/$(PORT).json flow/common/synth.tcl flow/common/reset_last.v flow/common/abc_speed.script flow/common/platform.tcl $(PORT_SETUP),yosys -V)

$(PORT_BUILD)/synth.v: $(PORT_BUILD)/synth.inputs
	TMPDIR=/tmp DESIGN_SETUP=$(PORT_SETUP) yosys -q -c flow/common/synth.tcl -l $(PORT_BUILD)/synth.log
	@grep -E 'cells$$|Chip area' $(PORT_BUILD)/synth_stat.txt

# Floorplan, grid, pins and scan flops
$(PORT_BUILD)/floorplan.inputs: $(PORT_BUILD)/synth.v port-force
	$(call port_hash_inputs,$(PORT_BUILD)/synth.v flow/$(PORT)/floorplan.tcl flow/$(PORT)/pdn.tcl $(wildcard flow/common/scan_swap.tcl) $(PORT_COMMON),openroad -version)

$(PORT_BUILD)/floorplan.odb: $(PORT_BUILD)/floorplan.inputs
	$(call port_openroad,,flow/$(PORT)/floorplan.tcl,$(PORT_BUILD)/floorplan.log)
	@grep -E 'FLW-0101|utilization' $(PORT_BUILD)/floorplan.log

# Placement with the scan stitch, and its timing and supply checks
$(PORT_BUILD)/place.inputs: $(PORT_BUILD)/floorplan.odb port-force
	$(call port_hash_inputs,$(PORT_BUILD)/floorplan.odb flow/$(PORT)/place.tcl constraints/$(PORT)_func.sdc /opt/signoff/sdc.tcl $(wildcard flow/common/scan_stitch.tcl) $(PORT_COMMON),openroad -version)

$(PORT_BUILD)/place.odb: $(PORT_BUILD)/place.inputs
	$(call port_openroad,,flow/$(PORT)/place.tcl,$(PORT_BUILD)/place.log)
	@cat $(PORT_BUILD)/place_summary.txt

# Clock trees, with timing repair against them in the functional mode and hold repair in shift
$(PORT_BUILD)/clock.inputs: $(PORT_BUILD)/place.odb port-force
	$(call port_hash_inputs,$(PORT_BUILD)/place.odb flow/$(PORT)/clock.tcl flow/$(PORT)/clock_skew.tcl flow/$(PORT)/clock_shift.tcl flow/$(PORT)/stage.tcl constraints/$(PORT)_func.sdc constraints/$(PORT)_shift.sdc /opt/signoff/sdc.tcl $(PORT_COMMON),openroad -version)

$(PORT_BUILD)/clock.odb: $(PORT_BUILD)/clock.inputs
	$(call port_openroad,,flow/$(PORT)/clock.tcl,$(PORT_BUILD)/clock.log)
	@cat $(PORT_BUILD)/clock_summary.txt $(PORT_BUILD)/clock_trees.txt $(PORT_BUILD)/clock_hold.txt
	$(call port_openroad,,flow/$(PORT)/clock_skew.tcl,$(PORT_BUILD)/clock_skew.log)
	@cat $(PORT_BUILD)/clock_skew_*_repaired_summary.txt $(PORT_BUILD)/clock_skew_hold.txt
	$(call port_openroad,,flow/$(PORT)/clock_shift.tcl,$(PORT_BUILD)/clock_shift.log)
	@cat $(PORT_BUILD)/clock_shift_summary.txt $(PORT_BUILD)/clock_shift_hold.txt

# Global route, with repair against its parasitics
$(PORT_BUILD)/global_route.inputs: $(PORT_BUILD)/clock.odb port-force
	$(call port_hash_inputs,$(PORT_BUILD)/clock.odb flow/$(PORT)/global_route.tcl flow/$(PORT)/stage.tcl constraints/$(PORT)_func.sdc /opt/signoff/sdc.tcl $(PORT_COMMON),openroad -version)

$(PORT_BUILD)/global_route.odb: $(PORT_BUILD)/global_route.inputs
	$(call port_openroad,,flow/$(PORT)/global_route.tcl,$(PORT_BUILD)/global_route.log)
	@grep -h overflow $(PORT_BUILD)/global_route.log | tail -1
	@cat $(PORT_BUILD)/global_route_summary.txt $(PORT_BUILD)/global_route_trees.txt $(PORT_BUILD)/global_route_hold.txt

# Detailed route, saved before fill
$(PORT_BUILD)/route.inputs: $(PORT_BUILD)/global_route.odb port-force
	$(call port_hash_inputs,$(PORT_BUILD)/global_route.odb flow/$(PORT)/route.tcl flow/$(PORT)/stage.tcl constraints/$(PORT)_func.sdc /opt/signoff/sdc.tcl $(PORT_COMMON),openroad -version)

$(PORT_BUILD)/routed.odb: $(PORT_BUILD)/route.inputs
	$(call port_openroad,,flow/$(PORT)/route.tcl,$(PORT_BUILD)/route.log)
	@grep -h router_violations $(PORT_BUILD)/route.log

# Fill, the final database, DEF, netlist and SPEF
$(PORT_BUILD)/final.inputs: $(PORT_BUILD)/routed.odb port-force
	$(call port_hash_inputs,$(PORT_BUILD)/routed.odb flow/$(PORT)/final.tcl flow/$(PORT)/stage.tcl constraints/$(PORT)_func.sdc /opt/signoff/sdc.tcl $(PORT_COMMON),openroad -version)

$(PORT_BUILD)/final.odb: $(PORT_BUILD)/final.inputs
	$(call port_openroad,,flow/$(PORT)/final.tcl,$(PORT_BUILD)/final.log)
	@cat $(PORT_BUILD)/route_summary.txt $(PORT_BUILD)/route_trees.txt $(PORT_BUILD)/route_hold.txt

$(PORT_BUILD)/final.def $(PORT_BUILD)/final.v $(PORT_BUILD)/final.spef: $(PORT_BUILD)/final.odb
	@test -f $@

# GDS: the kit's RVT cells and the SLVT clock cells under the routed top
$(PORT_BUILD)/gds.inputs: $(PORT_BUILD)/final.def port-force
	$(call port_hash_inputs,$(PORT_BUILD)/final.def flow/common/finish.py,$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/gds.inputs
	$(PYTHON_EXE) flow/common/finish.py --top $(PORT) --def $(PORT_BUILD)/final.def \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --gds $(foreach vt,R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --out $@ > $(PORT_BUILD)/finish.log 2>&1 || { tail -20 $(PORT_BUILD)/finish.log; exit 1; }
	@tail -1 $(PORT_BUILD)/finish.log

# Layout picture of the routed block
$(PORT_BUILD)/final_picture.inputs: $(PORT_BUILD)/final.odb port-force
	$(call port_hash_inputs,$(PORT_BUILD)/final.odb flow/common/picture.tcl flow/common/openroad.tcl,openroad -version)

$(PORT_BUILD)/final.png: $(PORT_BUILD)/final_picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PORT_BUILD)/final.odb PICTURE_PNG=$@ timeout 600 \
	  openroad -gui -no_init -exit flow/common/picture.tcl > $(PORT_BUILD)/final_picture.log 2>&1 || { tail -5 $(PORT_BUILD)/final_picture.log; exit 1; }

# Layout picture
$(PORT_BUILD)/picture.inputs: $(PORT_BUILD)/place.odb port-force
	$(call port_hash_inputs,$(PORT_BUILD)/place.odb flow/common/picture.tcl flow/common/openroad.tcl,openroad -version)

$(PORT_BUILD)/place.png: $(PORT_BUILD)/picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PORT_BUILD)/place.odb PICTURE_PNG=$@ timeout 600 \
	  openroad -gui -no_init -exit flow/common/picture.tcl > $(PORT_BUILD)/picture.log 2>&1 || { tail -5 $(PORT_BUILD)/picture.log; exit 1; }

# Abstracts of the routed block: the LEF comes with the slow functional model
$(PORT_BUILD)/abstract.inputs: $(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef port-force
	$(call port_hash_inputs,$(PORT_BUILD)/final.odb $(PORT_BUILD)/final.spef flow/$(PORT)/abstract.tcl flow/$(PORT)/stage.tcl constraints/$(PORT)_func.sdc constraints/$(PORT)_shift.sdc /opt/signoff/sdc.tcl $(PORT_COMMON),openroad -version)

$(PORT_ABSTRACT)/$(PORT)_%.lib: $(PORT_BUILD)/abstract.inputs
	@mkdir -p $(@D)
	$(call port_openroad,ABSTRACT_MODE=$(word 1,$(subst _, ,$*)) ABSTRACT_CORNER=$(word 2,$(subst _, ,$*)),flow/$(PORT)/abstract.tcl,$(PORT_ABSTRACT)/$*.log)

$(PORT_ABSTRACT)/$(PORT).lef: $(PORT_ABSTRACT)/$(PORT)_func_SS.lib
	@test -f $@

# Sign-off's early checks on the placed database
early-port: $(PORT_BUILD)/place.odb
	signoff run signoff/$(PORT).toml --early $< -j 4

# First synthesis at two cell buffers, from a copy of the package under build/
PORT_COUNT := $(BUILD)/$(PORT)_buffers2
count-port:
	@mkdir -p $(PORT_COUNT)
	sed 's/CELL_BUFFERS = [0-9]*;/CELL_BUFFERS = 2;/' rtl/sms_pkg.sv > $(PORT_COUNT)/sms_pkg.sv
	RTL_FILES="$(PORT_COUNT)/sms_pkg.sv $(filter-out rtl/sms_pkg.sv,$(PORT_RTL))" BUILD_DIR=$(PORT_COUNT) \
	  TMPDIR=/tmp DESIGN_SETUP=$(PORT_SETUP) yosys -q -c flow/common/synth.tcl -l $(PORT_COUNT)/synth.log
	@grep -E 'cells$$|Chip area' $(PORT_COUNT)/synth_stat.txt

clean-port:
	rm -rf $(PORT_BUILD) $(PORT_COUNT)
