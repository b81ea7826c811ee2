# Every level from its RTL to GDS, the sign-off runs and the project's own checks (hours)
SIGNOFF_JOBS ?= 8

.PHONY: signoff build-port build-tile signoff-port signoff-tile
# The tile's build waits only for the partition's views, so the partition's sign-off run comes after it
signoff:
	scripts/run_checks.sh build-port build-tile handoff-tile signoff-port signoff-tile \
	  reports flat-timing check-reset-spread scan-shift reset-unknowns check-wells-tile

build-port: gds-port abstract-port final-picture-port

build-tile: gds-tile final-picture-tile abstract-tile

signoff-port:
	signoff run signoff/sms_port.toml -j $(SIGNOFF_JOBS) --out build/signoff/sms_port

signoff-tile:
	signoff run signoff/sms_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/sms_tile
