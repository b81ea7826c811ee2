# Switch tile sms_tile: synthesis to placement, global route, timing and the early sign-off run

TILE := sms_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_SETUP := flow/$(TILE)/setup.tcl
TILE_RTL := $(shell jq -r '.files[]' design.json)
TILE_COMMON := flow/common/platform.tcl $(TILE_SETUP) flow/$(TILE)/abstracts.tcl
TILE_STAGE := $(TILE_COMMON) flow/$(TILE)/stage.tcl
TILE_ENV := DESIGN_SETUP=$(TILE_SETUP) TMPDIR=/tmp

# The partition's abstract once it is built, else the outline that stands in for it
TILE_PORT_VIEWS := $(wildcard $(BUILD)/sms_port/abstract/sms_port.lef $(BUILD)/sms_port/abstract/sms_port_func_*.lib)
TILE_PORT_LEF := $(if $(TILE_PORT_VIEWS),,$(TILE_BUILD)/sms_port_outline.lef)

.PHONY: synth-tile floorplan-tile pdn-tile place-tile route-tile timing-tile early-tile clean-tile tile-force
synth-tile: $(TILE_BUILD)/synth.v
floorplan-tile: $(TILE_BUILD)/floorplan.odb
pdn-tile: $(TILE_BUILD)/pdn.odb
place-tile: $(TILE_BUILD)/place.odb
route-tile: $(TILE_BUILD)/route.odb
timing-tile: $(TILE_BUILD)/timing_func_SS.rpt

# A stage reruns when the content of its inputs changes, not their dates. Its .inputs file holds
# the inputs' hashes and the tools' versions, and is rewritten only when that list changes.
define tile_hash_inputs
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

tile-force:

# OpenROAD's log leaves out a script's own error, so the whole output is kept
define tile_openroad
	$(TILE_ENV) $(1) -no_init -exit $(2) > $(3) 2>&1 || { grep -v STA-1212 $(3) | tail -20; exit 1; }
endef

# Synthesis, with the partitions and SRAMs as black boxes
$(TILE_BUILD)/synth.inputs: tile-force
	$(call tile_hash_inputs,$(TILE_RTL) design.json flow/common/synth.tcl flow/common/abc_speed.script $(TILE_COMMON) $(TILE_PORT_VIEWS),yosys -V)

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.inputs
	$(TILE_ENV) yosys -q -c flow/common/synth.tcl -l $(TILE_BUILD)/synth.log
	@grep -E 'cells$$|Chip area' $(TILE_BUILD)/synth_stat.txt

# Outline of the partition until its abstract exists
$(TILE_BUILD)/sms_port_outline.lef: flow/$(TILE)/outline_lef.tcl
	@mkdir -p $(@D)
	tclsh $< $@

# Floorplan: macros, pins, rows, taps and keep-outs
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.v $(TILE_PORT_LEF) tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/synth.v $(TILE_PORT_LEF) $(TILE_PORT_VIEWS) flow/$(TILE)/floorplan.tcl constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/floorplan.tcl,$(TILE_BUILD)/floorplan.log)
	@grep -E '^macros:' $(TILE_BUILD)/floorplan.log

# Power grid
$(TILE_BUILD)/pdn.inputs: $(TILE_BUILD)/floorplan.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/floorplan.odb flow/$(TILE)/pdn.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/pdn.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/pdn.tcl,$(TILE_BUILD)/pdn.log)
	@grep -E '^supplies:' $(TILE_BUILD)/pdn.log

# Global placement of the top's logic, electrical repair and legalization
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/pdn.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/pdn.odb flow/$(TILE)/place.tcl constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/place.tcl,$(TILE_BUILD)/place.log)
	@grep -E '^(check_setup|macros|supplies):' $(TILE_BUILD)/place.log

# Global route for the congestion report, with the placement and congestion pictures
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/place.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/place.odb flow/$(TILE)/route.tcl constraints/$(TILE)_func.sdc $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.inputs
	$(call tile_openroad,QT_QPA_PLATFORM=offscreen openroad -gui,flow/$(TILE)/route.tcl,$(TILE_BUILD)/route.log)
	@grep -E 'GRT-0096|Total' $(TILE_BUILD)/route_usage.rpt | tail -3

# Timing of the placed tile at SS in the functional mode
$(TILE_BUILD)/timing.inputs: $(TILE_BUILD)/place.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/place.odb flow/$(TILE)/timing.tcl constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/timing_func_SS.rpt: $(TILE_BUILD)/timing.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/timing.tcl,$(TILE_BUILD)/timing.log)
	@grep -E '^(wns|tns)' $@

# Sign-off's early checks: on the placed database once it exists, else on the netlist
TILE_EARLY := $(firstword $(wildcard $(TILE_BUILD)/place.odb) $(TILE_BUILD)/synth.v)
early-tile: $(TILE_EARLY)
	signoff run signoff/$(TILE).toml --early $< -j 4

clean-tile:
	rm -rf $(TILE_BUILD)
