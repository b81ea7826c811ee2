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
