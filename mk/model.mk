# Murphi models of the cell store and the slot pipeline (rumur), run outside CI

MODEL_DIR := $(BUILD)/model
MODELS := cell_store slot_pipeline
MODEL_TIME_LIMIT := 300

.PHONY: model
.SECONDARY: $(addprefix $(MODEL_DIR)/,$(MODELS) $(addsuffix .c,$(MODELS)))
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads 4 --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that hits the time limit or ends without the checker's own pass line fails.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial; status=$$?; \
	  grep -A3 '^State Space Explored' $@.partial; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.partial; then \
	    echo "model: $* failed (exit $$status), see $@.partial"; exit 1; fi
	mv $@.partial $@
