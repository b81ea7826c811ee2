# Checks that CI runs on every landing (make test)

CI_TARGETS := signoff-lock signoff-function bench-probe place-port early-port check-floorplan-port check-floorplan-selftest check-wells-selftest synth-tile early-tile

.PHONY: test
test:
	scripts/run_checks.sh $(CI_TARGETS)

.PHONY: signoff-lock
signoff-lock:
	signoff lock

.PHONY: signoff-function
signoff-function:
	signoff run signoff/sms_tile.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/sms_tile.function
