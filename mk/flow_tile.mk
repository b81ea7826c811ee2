# Switch tile sms_tile: synthesis to placement, global route, timing and the early sign-off run

TILE := sms_tile
TILE_BUILD := $(BUILD)/$(TILE)
TILE_SETUP := flow/$(TILE)/setup.tcl
TILE_RTL := $(shell jq -r '.files[]' design.json)
TILE_COMMON := flow/common/platform.tcl $(TILE_SETUP) flow/$(TILE)/abstracts.tcl
TILE_STAGE := $(TILE_COMMON) flow/$(TILE)/stage.tcl
TILE_TREES := flow/$(TILE)/trees.tcl
TILE_ENV := DESIGN_SETUP=$(TILE_SETUP) TMPDIR=/tmp

# The partition's abstract once it is built, else the outline that stands in for it
TILE_PORT_VIEWS := $(wildcard $(BUILD)/sms_port/abstract/sms_port.lef $(BUILD)/sms_port/abstract/sms_port_func_*.lib)
TILE_PORT_LEF := $(if $(TILE_PORT_VIEWS),,$(TILE_BUILD)/sms_port_outline.lef)

.PHONY: synth-tile floorplan-tile pdn-tile place-tile congestion-tile timing-tile early-tile clean-tile tile-force
.PHONY: cts-tile grt-tile route-tile eco-tile eco-swap-tile gds-tile final-picture-tile
synth-tile: $(TILE_BUILD)/synth.v
floorplan-tile: $(TILE_BUILD)/floorplan.odb
pdn-tile: $(TILE_BUILD)/pdn.odb
place-tile: $(TILE_BUILD)/place.odb
congestion-tile: $(TILE_BUILD)/congestion.odb
timing-tile: $(TILE_BUILD)/timing_func_SS.rpt
cts-tile: $(TILE_BUILD)/clock.odb
grt-tile: $(TILE_BUILD)/global_route.odb
route-tile: $(TILE_BUILD)/final.odb
eco-tile: $(TILE_BUILD)/eco.odb
eco-swap-tile: $(TILE_BUILD)/eco_swap.odb
gds-tile: $(TILE_BUILD)/final.gds
final-picture-tile: $(TILE_BUILD)/final.png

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

# Synthesis, with the partitions and SRAMs as black boxes. It reads only the file list of
# design.json, so the bench's entries there do not rebuild the tile.
$(TILE_BUILD)/synth.inputs: $(TILE_PORT_LEF) tile-force
	$(call tile_hash_inputs,$(TILE_RTL) flow/common/synth.tcl flow/common/reset_last.v flow/common/abc_speed.script $(TILE_COMMON) $(TILE_PORT_VIEWS),yosys -V; jq -c .files design.json)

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
# The placement is timing- and routability-driven: with the 320 ps transition limit the repair adds
# about 26,000 buffers to the strip, and the timing-driven placement alone left 13,867 of overflow
# after five rip-up rounds of a global route at placement, where the routability-driven one left
# 1,622, for setup -38.0 ps against -76.9 ps after the trees (runs tile_place_6 and tile_clock_8).
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/pdn.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/pdn.odb flow/$(TILE)/place.tcl constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/place.tcl,$(TILE_BUILD)/place.log)
	@grep -E '^(check_setup|macros|supplies):' $(TILE_BUILD)/place.log

# Global route of the placement for the congestion report, with the placement and congestion pictures
$(TILE_BUILD)/congestion.inputs: $(TILE_BUILD)/place.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/place.odb flow/$(TILE)/congestion.tcl constraints/$(TILE)_func.sdc $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/congestion.odb: $(TILE_BUILD)/congestion.inputs
	$(call tile_openroad,QT_QPA_PLATFORM=offscreen openroad -gui,flow/$(TILE)/congestion.tcl,$(TILE_BUILD)/congestion.log)
	@grep -E 'GRT-0096|Total' $(TILE_BUILD)/route_usage.rpt | tail -3

# Clock trees and repair in the functional mode
$(TILE_BUILD)/clock_func.inputs: $(TILE_BUILD)/place.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/place.odb flow/$(TILE)/clock.tcl $(TILE_TREES) constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/clock_func.odb: $(TILE_BUILD)/clock_func.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/clock.tcl,$(TILE_BUILD)/clock.log)
	@cat $(TILE_BUILD)/clock_summary.txt $(TILE_BUILD)/clock_trees.txt $(TILE_BUILD)/clock_hold.txt

# The scan clock's distribution to the clock muxes, and hold repair in shift
$(TILE_BUILD)/clock.inputs: $(TILE_BUILD)/clock_func.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/clock_func.odb flow/$(TILE)/clock_shift.tcl $(TILE_TREES) constraints/$(TILE)_shift.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/clock.odb: $(TILE_BUILD)/clock.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/clock_shift.tcl,$(TILE_BUILD)/clock_shift.log)
	@cat $(TILE_BUILD)/clock_shift_summary.txt $(TILE_BUILD)/clock_shift_hold.txt

# Global route with repair
$(TILE_BUILD)/global_route.inputs: $(TILE_BUILD)/clock.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/clock.odb flow/$(TILE)/global_route.tcl flow/$(TILE)/row_crossings.tcl $(TILE_TREES) constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/global_route.odb: $(TILE_BUILD)/global_route.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/global_route.tcl,$(TILE_BUILD)/global_route.log)
	@grep -h "overflow after" $(TILE_BUILD)/global_route.log | tail -1
	@cat $(TILE_BUILD)/global_route_summary.txt $(TILE_BUILD)/global_route_trees.txt $(TILE_BUILD)/global_route_hold.txt

# Detailed route, saved before fill
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/global_route.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/global_route.odb flow/$(TILE)/route.tcl constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

# A route that ends with violations leaves route_failed.odb, and the mend (route_mend.tcl) routes
# the nets named in route_drc.rpt again. A route_failed.odb newer than route.inputs is the route of
# these same inputs (route.inputs is rewritten only when their content changes), so it is taken
# again rather than routed for another 2 h 34 min (run tile_route_14). route_mend.tcl is not among
# the hashed inputs, so that a change to it does not route the whole tile again: after a change,
# delete routed.odb to mend again.
$(TILE_BUILD)/routed.odb: $(TILE_BUILD)/route.inputs
	@rm -f $@
	@if [ -f $(TILE_BUILD)/route_failed.odb ] && [ $(TILE_BUILD)/route_failed.odb -nt $(TILE_BUILD)/route.inputs ]; then \
	  echo "route_failed.odb is the route of these inputs: it goes to the mend"; \
	else \
	  rm -f $(TILE_BUILD)/route_failed.odb; \
	  $(TILE_ENV) openroad -no_init -exit flow/$(TILE)/route.tcl > $(TILE_BUILD)/route.log 2>&1 || test -f $(TILE_BUILD)/route_failed.odb || \
	    { grep -v STA-1212 $(TILE_BUILD)/route.log | tail -20; exit 1; }; \
	fi
	@grep -h router_violations $(TILE_BUILD)/route.log
	@if [ ! -f $@ ]; then \
	  $(TILE_ENV) openroad -no_init -exit flow/$(TILE)/route_mend.tcl > $(TILE_BUILD)/route_mend.log 2>&1 || \
	    { grep -v STA-1212 $(TILE_BUILD)/route_mend.log | tail -20; exit 1; }; \
	  grep -h "route mend\|router_violations" $(TILE_BUILD)/route_mend.log; \
	fi

# ECO on the routed database, one mode a session: threshold-voltage swaps for setup and hold
# buffers on the extracted parasitics, then a detailed route of the whole tile from its guides.
# Shift comes first, so that the functional session's swaps also take back what shift's hold
# buffers cost the functional mode. The final stage takes it with TILE_ECO=1 (below).
$(TILE_BUILD)/eco_shift.inputs: $(TILE_BUILD)/routed.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/routed.odb flow/$(TILE)/eco.tcl $(TILE_TREES) constraints/$(TILE)_shift.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/eco_shift.odb: $(TILE_BUILD)/eco_shift.inputs
	$(call tile_openroad,ECO_MODE=shift ECO_IN=$(TILE_BUILD)/routed.odb ECO_OUT=$@ openroad,flow/$(TILE)/eco.tcl,$(TILE_BUILD)/eco_shift.log)
	@cat $(TILE_BUILD)/eco_shift/summary.txt

$(TILE_BUILD)/eco_func.inputs: $(TILE_BUILD)/eco_shift.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/eco_shift.odb flow/$(TILE)/eco.tcl $(TILE_TREES) constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/eco_func.odb: $(TILE_BUILD)/eco_func.inputs
	$(call tile_openroad,ECO_MODE=func ECO_IN=$(TILE_BUILD)/eco_shift.odb ECO_OUT=$@ openroad,flow/$(TILE)/eco.tcl,$(TILE_BUILD)/eco_func.log)
	@cat $(TILE_BUILD)/eco_func/summary.txt

# The detailed route of both sessions' changes
$(TILE_BUILD)/eco.inputs: $(TILE_BUILD)/eco_func.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/eco_func.odb flow/$(TILE)/eco_route.tcl $(TILE_TREES) constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/eco.odb: $(TILE_BUILD)/eco.inputs
	$(call tile_openroad,openroad,flow/$(TILE)/eco_route.tcl,$(TILE_BUILD)/eco_route.log)
	@cat $(TILE_BUILD)/eco_route/summary.txt

# The swap ECO on the routed database, one mode a session (func, then shift): threshold-voltage
# swaps for setup on the extracted parasitics, with every wire kept and no route after it
# (eco_swap.tcl chooses the swaps, eco_swap_apply.tcl makes them in a session of its own and
# fails when anything but a master changed or a net lost its wires).
$(TILE_BUILD)/eco_swap_func.inputs: $(TILE_BUILD)/routed.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/routed.odb flow/$(TILE)/eco_swap.tcl flow/$(TILE)/eco_swap_apply.tcl $(TILE_TREES) constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/eco_swap_func.odb: $(TILE_BUILD)/eco_swap_func.inputs
	$(call tile_openroad,ECO_MODE=func ECO_IN=$(TILE_BUILD)/routed.odb openroad,flow/$(TILE)/eco_swap.tcl,$(TILE_BUILD)/eco_swap_func.log)
	@cat $(TILE_BUILD)/eco_swap_func/summary.txt
	$(call tile_openroad,ECO_MODE=func ECO_IN=$(TILE_BUILD)/routed.odb ECO_OUT=$@ openroad,flow/$(TILE)/eco_swap_apply.tcl,$(TILE_BUILD)/eco_swap_func_apply.log)
	@cat $(TILE_BUILD)/eco_swap_func/apply.txt

$(TILE_BUILD)/eco_swap.inputs: $(TILE_BUILD)/eco_swap_func.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/eco_swap_func.odb flow/$(TILE)/eco_swap.tcl flow/$(TILE)/eco_swap_apply.tcl $(TILE_TREES) constraints/$(TILE)_shift.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/eco_swap.odb: $(TILE_BUILD)/eco_swap.inputs
	$(call tile_openroad,ECO_MODE=shift ECO_IN=$(TILE_BUILD)/eco_swap_func.odb openroad,flow/$(TILE)/eco_swap.tcl,$(TILE_BUILD)/eco_swap_shift.log)
	@cat $(TILE_BUILD)/eco_swap_shift/summary.txt
	$(call tile_openroad,ECO_MODE=shift ECO_IN=$(TILE_BUILD)/eco_swap_func.odb ECO_OUT=$@ openroad,flow/$(TILE)/eco_swap_apply.tcl,$(TILE_BUILD)/eco_swap_shift_apply.log)
	@cat $(TILE_BUILD)/eco_swap_shift/apply.txt

# Fill, the final database, DEF, netlist and SPEF. The final stage reads the swap ECO's database
# (TILE_ECO=swap, the default), the detailed route itself (TILE_ECO=0), or the database of the ECO
# with hold and port buffers and a route from the guides (TILE_ECO=1), whose route had not
# converged after five iterations and two hours (run tile_route_13).
TILE_ECO ?= swap
TILE_ROUTED := $(TILE_BUILD)/$(if $(filter 1,$(TILE_ECO)),eco.odb,$(if $(filter swap,$(TILE_ECO)),eco_swap.odb,routed.odb))
$(TILE_BUILD)/final.inputs: $(TILE_ROUTED) tile-force
	$(call tile_hash_inputs,$(TILE_ROUTED) flow/$(TILE)/final.tcl $(TILE_TREES) constraints/$(TILE)_func.sdc /opt/signoff/sdc.tcl $(TILE_STAGE),openroad -version)

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/final.inputs
	$(call tile_openroad,FINAL_IN=$(TILE_ROUTED) openroad,flow/$(TILE)/final.tcl,$(TILE_BUILD)/final.log)
	@cat $(TILE_BUILD)/route_summary.txt $(TILE_BUILD)/route_trees.txt $(TILE_BUILD)/route_hold.txt

$(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef: $(TILE_BUILD)/final.odb
	@test -f $@

# GDS: the kit's cells and the routed partition under the routed top. The SRAMs have no layout
# in the kit and are drawn from their LEF pins, to be replaced at chip assembly.
TILE_ASAP7 := $(FLOW_HOME)/platforms/asap7
$(TILE_BUILD)/gds.inputs: $(TILE_BUILD)/final.def $(BUILD)/sms_port/final.gds tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/final.def $(BUILD)/sms_port/final.gds $(BUILD)/sms_port/abstract/sms_port.lef flow/common/finish.py,$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)')

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/gds.inputs
	$(PYTHON_EXE) flow/common/finish.py --top $(TILE) --def $(TILE_BUILD)/final.def \
	  --lef $(TILE_ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TILE_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(TILE_ASAP7)/lef/fakeram_256x64.lef $(TILE_ASAP7)/lef/fakeregfile_64x64.lef $(BUILD)/sms_port/abstract/sms_port.lef \
	  --gds $(foreach vt,L R SL,$(TILE_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --block-gds $(BUILD)/sms_port/final.gds \
	  --pins-only 'fake.*' --out $@ > $(TILE_BUILD)/finish.log 2>&1 || { tail -20 $(TILE_BUILD)/finish.log; exit 1; }
	@tail -1 $(TILE_BUILD)/finish.log

# Layout picture of the routed tile
$(TILE_BUILD)/final_picture.inputs: $(TILE_BUILD)/final.odb tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/final.odb flow/common/picture.tcl flow/common/openroad.tcl,openroad -version)

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final_picture.inputs
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TILE_BUILD)/final.odb PICTURE_PNG=$@ timeout 900 \
	  openroad -gui -no_init -exit flow/common/picture.tcl > $(TILE_BUILD)/final_picture.log 2>&1 || { tail -5 $(TILE_BUILD)/final_picture.log; exit 1; }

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

# Hand-off views of the routed tile: its abstract LEF with the slow functional model, and a
# Liberty model for each mode at SS and FF
TILE_ABSTRACT := $(TILE_BUILD)/abstract
TILE_LIBS := $(foreach mode,func shift,$(foreach corner,SS FF,$(TILE_ABSTRACT)/$(TILE)_$(mode)_$(corner).lib))

.PHONY: abstract-tile handoff-tile
abstract-tile: $(TILE_ABSTRACT)/$(TILE).lef $(TILE_LIBS)

$(TILE_BUILD)/abstract.inputs: $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef tile-force
	$(call tile_hash_inputs,$(TILE_BUILD)/final.odb $(TILE_BUILD)/final.spef flow/$(TILE)/abstract.tcl constraints/$(TILE)_func.sdc constraints/$(TILE)_shift.sdc /opt/signoff/sdc.tcl $(TILE_STAGE) $(wildcard $(BUILD)/sms_port/abstract/sms_port_*.lib),openroad -version)

$(TILE_ABSTRACT)/$(TILE)_%.lib: $(TILE_BUILD)/abstract.inputs
	@mkdir -p $(@D)
	$(call tile_openroad,ABSTRACT_MODE=$(word 1,$(subst _, ,$*)) ABSTRACT_CORNER=$(word 2,$(subst _, ,$*)) openroad,flow/$(TILE)/abstract.tcl,$(TILE_ABSTRACT)/$*.log)

$(TILE_ABSTRACT)/$(TILE).lef: $(TILE_ABSTRACT)/$(TILE)_func_SS.lib
	@test -f $@

# Every hand-off view of both levels, each file present and not empty
TILE_HANDOFF := $(TILE_BUILD)/final.gds $(TILE_ABSTRACT)/$(TILE).lef $(TILE_LIBS) $(TILE_BUILD)/final.v \
  $(TILE_BUILD)/final.spef constraints/$(TILE)_func.sdc constraints/$(TILE)_shift.sdc
PORT_HANDOFF := $(BUILD)/sms_port/final.gds $(BUILD)/sms_port/abstract/sms_port.lef \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/sms_port/abstract/sms_port_$(mode)_$(corner).lib)) \
  $(BUILD)/sms_port/final.v $(BUILD)/sms_port/final.spef constraints/sms_port_func.sdc constraints/sms_port_shift.sdc

handoff-tile: abstract-tile
	@missing=0; \
	for view in $(TILE_HANDOFF) $(PORT_HANDOFF); do \
	  if [ -s $$view ]; then echo "view $$view"; else echo "FAIL view $$view is missing or empty"; missing=$$((missing + 1)); fi; \
	done; \
	echo "hand-off views: $$missing missing"; \
	[ $$missing -eq 0 ]
