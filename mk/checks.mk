# Floorplan and scan targets of each placed level, and the check's own bad cases

CHECK_FLOORPLAN := openroad -python -exit scripts/check_floorplan.py
PORT_PLACED ?= build/sms_port/place.odb
TILE_PLACED ?= build/sms_tile/place.odb

.PHONY: check-floorplan check-floorplan-port check-floorplan-tile check-floorplan-selftest
check-floorplan: check-floorplan-port check-floorplan-tile

check-floorplan-port:
	$(CHECK_FLOORPLAN) --level sms_port --db $(PORT_PLACED) --floorplan build/sms_port/floorplan.odb \
	  --chains build/sms_port/scan_chains.txt --settings flow/sms_port/setup.tcl

check-floorplan-tile:
	$(CHECK_FLOORPLAN) --level sms_tile --db $(TILE_PLACED) --floorplan build/sms_tile/floorplan.odb \
	  --chains build/sms_tile/scan_chains.txt --settings flow/sms_tile/setup.tcl

check-floorplan-selftest:
	$(CHECK_FLOORPLAN) --selftest tests/cases/floorplan
