# Testbench of the tile on its RTL with Verilator, every run of design.json
BENCH_DIR := $(BUILD)/bench
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(r.replace(' ', ',') for r in d['bench']['plusargs']))")
BENCH_PERIOD = $(shell python3 -c "import json; d = json.load(open('design.json')); print(d['clocks'][0]['period_ns'])")
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

$(BENCH_DIR)/obj/sms_tile_tb: design.json $(wildcard rtl/*.sv macros/*.sv tb/*.sv)
	mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_FLAGS) --top-module sms_tile_tb -Mdir $(BENCH_DIR)/obj -o sms_tile_tb \
	  $(BENCH_SOURCES) -v $(ICG_MODEL) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

.PHONY: bench
bench: $(BENCH_DIR)/obj/sms_tile_tb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/sms_tile_tb $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  stop=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-28s %6.2f s  %s\n' "$$run" $$(echo "$$stop - $$start" | bc) "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Whitebox probe: the bench inside a wrapper that checks the design's internals (clock-gated
# registers, ingress buffer writes, counter carries, rd_valid during core reset, FIFO words held
# until their read or the read end's reset). A run passes on
# BENCH PASS with no ERROR line and the probe's closing count.
PROBE_DIR := $(BUILD)/probe

$(PROBE_DIR)/obj/sms_tile_probe: design.json $(wildcard rtl/*.sv macros/*.sv tb/*.sv)
	mkdir -p $(PROBE_DIR)
	verilator $(VERILATOR_FLAGS) --top-module sms_tile_probe -Mdir $(PROBE_DIR)/obj -o sms_tile_probe \
	  $(BENCH_SOURCES) tb/sms_tile_probe.sv -v $(ICG_MODEL) > $(PROBE_DIR)/build.log 2>&1 || (tail -40 $(PROBE_DIR)/build.log; false)

.PHONY: bench-probe
bench-probe: $(PROBE_DIR)/obj/sms_tile_probe
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(PROBE_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_-').log; \
	  $(PROBE_DIR)/obj/sms_tile_probe $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  errors=$$(grep -c '^ERROR' $$log); \
	  counts=$$(grep '^probe: .* checked$$' $$log | tail -1); \
	  if grep -q '^BENCH PASS' $$log && [ "$$errors" -eq 0 ] && [ -n "$$counts" ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-28s %s, %s errors, %s\n' "$$run" "$$verdict" "$$errors" "$${counts:-no probe counts}"; \
	done; \
	exit $$status
