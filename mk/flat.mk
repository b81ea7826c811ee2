# Flat timing in OpenSTA: the tile with its eight partitions, and the partition alone

FLAT_TIMING := scripts/flat_timing.sh

.PHONY: flat-timing flat-timing-port flat-timing-selftest
flat-timing:
	$(FLAT_TIMING) --level sms_tile --out $(BUILD)/flat/sms_tile

flat-timing-port:
	$(FLAT_TIMING) --level sms_port --out $(BUILD)/flat/sms_port

flat-timing-selftest:
	$(FLAT_TIMING) --selftest tests/cases/flat --out $(BUILD)/flat/selftest

# Spread of the core_rst_n synchronizers' sampling points on the routed tile, in func at SS and FF
.PHONY: check-reset-spread
check-reset-spread:
	$(FLAT_TIMING) --level sms_tile --modes func --check reset_spread --out $(BUILD)/flat/reset_spread
