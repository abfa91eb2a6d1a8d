# Scan capture through the clock gates, on the netlists of the scan-enable ECO

CAPTURE_TILE_NETLIST ?= build/signoff/dbf_tile_eco/layout/final.v
CAPTURE_TOP_NETLIST ?= build/signoff/dbf_top_eco/layout/final.v
SCAN_CAPTURE = $(PYTHON) scripts/scan_capture.py --cells $(CELL_MODELS)

.PHONY: scan-capture scan-capture-tile scan-capture-top test-scan-capture

scan-capture: scan-capture-tile scan-capture-top

scan-capture-tile: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	$(SCAN_CAPTURE) --top dbf_tile --netlist $(CAPTURE_TILE_NETLIST) --chains 4 \
		--out $(CHECKS)/capture_tile $(CHECK_LOG)

scan-capture-top: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	$(SCAN_CAPTURE) --top dbf_top --netlist $(CAPTURE_TOP_NETLIST) --block $(CAPTURE_TILE_NETLIST) --chains 7 \
		--models $(SRAM_MODELS) --out $(CHECKS)/capture_top $(CHECK_LOG)

# bad cases
# Release 1.0 drives every gate's test enable from test_mode, so each gate is
# open in capture and the registers behind a low enable take their D. The
# check must fail there on mismatches alone.
CAPTURE_CASES = $(CHECKS)/capture_cases

test-scan-capture: $(CELL_MODELS)
	@rm -rf $(CAPTURE_CASES)
	@mkdir -p $(CAPTURE_CASES)
	! $(SCAN_CAPTURE) --top dbf_tile --netlist build/dbf_tile/final.v --chains 4 \
		--out $(CAPTURE_CASES)/tile > $(CAPTURE_CASES)/tile.txt 2>&1
	grep -q "^FAIL mismatches: [1-9]" $(CAPTURE_CASES)/tile.txt
	grep -q "^SCAN CAPTURE FAIL: mismatches$$" $(CAPTURE_CASES)/tile.txt

	! $(SCAN_CAPTURE) --top dbf_top --netlist build/dbf_top/final.v --block build/dbf_tile/final.v --chains 7 \
		--models $(SRAM_MODELS) --out $(CAPTURE_CASES)/top > $(CAPTURE_CASES)/top.txt 2>&1
	grep -q "^FAIL mismatches: [1-9]" $(CAPTURE_CASES)/top.txt
	grep -q "^SCAN CAPTURE FAIL: mismatches$$" $(CAPTURE_CASES)/top.txt

	! $(SCAN_CAPTURE) --top dbf_tile --netlist $(CAPTURE_CASES)/missing.v --chains 4 \
		--out $(CAPTURE_CASES)/missing > $(CAPTURE_CASES)/missing.txt 2>&1
	grep -q "missing input" $(CAPTURE_CASES)/missing.txt
	@echo "scan capture failed on release 1.0 and on a missing netlist, as expected"
