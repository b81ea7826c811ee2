# Checks that CI runs on every landing (make test)

CI_TARGETS := signoff-lock signoff-function place-port early-port synth-tile early-tile check-floorplan check-floorplan-selftest

.PHONY: test
test:
	scripts/run_checks.sh $(CI_TARGETS)

.PHONY: signoff-lock
signoff-lock:
	signoff lock

.PHONY: signoff-function
signoff-function:
	signoff run signoff/sms_tile.toml --only lock,design,bench --out build/signoff/sms_tile.function
