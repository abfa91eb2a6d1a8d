# The project's own checks beside signoff, and their bad cases

CHECKS = build/checks
TILE_SIGNOFF ?= build/signoff/dbf_tile
TOP_SIGNOFF ?= build/signoff/dbf_top

# CHECK_STAGE=placed runs the netlist and database checks on the placed
# levels, before they are routed and signed off.
CHECK_STAGE ?= final
TILE_NETLIST_final = $(TILE_SIGNOFF)/layout/final.v
TOP_NETLIST_final = $(TOP_SIGNOFF)/layout/final.v
TILE_DB_final = $(TILE_SIGNOFF)/layout/final.odb
TOP_DB_final = $(TOP_SIGNOFF)/layout/final.odb
TILE_NETLIST_placed = build/dbf_tile/placed.v
TOP_NETLIST_placed = build/dbf_top/placed.v
TILE_DB_placed = build/dbf_tile/placed.odb
TOP_DB_placed = build/dbf_top/placed.odb
TILE_NETLIST = $(TILE_NETLIST_$(CHECK_STAGE))
TOP_NETLIST = $(TOP_NETLIST_$(CHECK_STAGE))
TILE_DB = $(TILE_DB_$(CHECK_STAGE))
TOP_DB = $(TOP_DB_$(CHECK_STAGE))
TILE_SPEF_final = $(TILE_SIGNOFF)/parasitics/SS.spef
TILE_SYNTH ?= build/dbf_tile/synth.v
TOP_SYNTH ?= build/dbf_top/synth.v

SRAM_MODELS = sim/fakeram7_256x32.sv sim/fakeram_256x64.sv
CHECK_LOG = 2>&1 | tee $(CHECKS)/$@.txt

.PHONY: checks test-checks reset-xsim reset-xsim-rtl reset-xsim-synth reset-xsim-netlist \
	scan-shift scan-shift-tile scan-shift-top design-shares design-shares-tile design-shares-top \
	flat-timing flat-timing-slow flat-timing-fast ir-sum timing-excerpt

# quick checks first; the simulations take most of an hour
checks: ir-sum timing-excerpt flat-timing design-shares scan-shift reset-xsim test-mode-reset

# cell models for Icarus
# The kit ships Verilog for its RVT cells only, so they are renamed for the
# LVT and SLVT cells, with the shared primitives kept once. Register outputs
# are given 10 ps, so that no register takes data that changed on its own
# clock edge, whatever the depth of the zero-delay clock tree.
STDCELL_VERILOG = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(CHECKS)/asap7_cells.v
REGISTER_DELAY = -e 's/buf (QN, int_fwire_IQN)/buf \#0.01 (QN, int_fwire_IQN)/' \
	-e 's/buf (Q, int_fwire_IQ)/buf \#0.01 (Q, int_fwire_IQ)/'

SEQUENTIAL_MODELS = $(wildcard $(STDCELL_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v)
LOGIC_MODELS = $(filter-out $(SEQUENTIAL_MODELS),$(wildcard $(STDCELL_VERILOG)/asap7sc7p5t_*_RVT_*.v))

$(CELL_MODELS): $(SEQUENTIAL_MODELS) $(LOGIC_MODELS)
	@mkdir -p $(@D)
	cat $(SEQUENTIAL_MODELS) > $@.rvt
	sed '/^primitive/,/^endprimitive/d' $(LOGIC_MODELS) $(STDCELL_VERILOG)/empty.v >> $@.rvt
	sed $(REGISTER_DELAY) -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.rvt > $@.tmp
	sed $(REGISTER_DELAY) -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
		$@.rvt >> $@.tmp
	mv $@.tmp $@
	rm $@.rvt

# four-state reset simulation
reset-xsim: reset-xsim-rtl reset-xsim-synth reset-xsim-netlist

reset-xsim-rtl:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/reset_xsim.py --out $(CHECKS)/reset_rtl --sources $(TOP_RTL) $(SRAM_MODELS) $(CHECK_LOG)

reset-xsim-synth: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/reset_xsim.py --out $(CHECKS)/reset_synth --netlist $(TOP_SYNTH) \
		--block $(TILE_SYNTH) --sources $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_LOG)

reset-xsim-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/reset_xsim.py --out $(CHECKS)/reset_$(CHECK_STAGE) --netlist $(TOP_NETLIST) \
		--block $(TILE_NETLIST) --sources $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_LOG)

# scan shift through every chain
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --top dbf_tile --netlist $(TILE_NETLIST) --chains 4 \
		--cells $(CELL_MODELS) --out $(CHECKS)/scan_tile_$(CHECK_STAGE) $(CHECK_LOG)

scan-shift-top: $(CELL_MODELS)
	$(PYTHON) scripts/scan_shift.py --top dbf_top --netlist $(TOP_NETLIST) --block $(TILE_NETLIST) --chains 7 \
		--cells $(CELL_MODELS) --models $(SRAM_MODELS) --out $(CHECKS)/scan_top_$(CHECK_STAGE) $(CHECK_LOG)

# SLVT and hold-buffer shares, utilization, register-file read slack
SHARES = $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/design_shares.tcl
SHARES_SPEF_final = SPEF=$(TILE_SPEF_final)
QUIET_LIBERTY = 2>&1 | grep -v -E "(STA-|Warning )1212"

design-shares: design-shares-tile design-shares-top

design-shares-tile:
	@mkdir -p $(CHECKS)
	LEVEL=dbf_tile DATABASE=$(TILE_DB) SDC=constraints/dbf_tile.sdc SLOW_LIB_FILES="$(WC_NLDM_LIB_FILES)" \
		$(SHARES_SPEF_$(CHECK_STAGE)) $(SHARES) $(QUIET_LIBERTY) $(CHECK_LOG)

design-shares-top:
	@mkdir -p $(CHECKS)
	LEVEL=dbf_top DATABASE=$(TOP_DB) $(SHARES) $(CHECK_LOG)

# flat timing of both levels, one corner per session
# It reads what sign-off wrote for each level (layout/final.v and the
# extracted SPEF), so it runs only after both levels have signed off.
FLAT_TIMING = sta -no_init -no_splash -exit scripts/flat_timing.tcl
LIB_FILES_slow = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
LIB_FILES_fast = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%:
	@mkdir -p $(CHECKS)
	CORNER=$* TILE_OUT=$(TILE_SIGNOFF) TOP_OUT=$(TOP_SIGNOFF) SDC=constraints/dbf_top.sdc \
		LIB_FILES="$(LIB_FILES_$*)" $(FLAT_TIMING) $(QUIET_LIBERTY) $(CHECK_LOG)

# per-corner timing of both levels in both modes, from what sign-off wrote
timing-excerpt:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/timing_excerpt.py --out dbf_tile=$(TILE_SIGNOFF) --out dbf_top=$(TOP_SIGNOFF) \
		> $(CHECKS)/timing_excerpt.rst || { cat $(CHECKS)/timing_excerpt.rst; exit 1; }
	@head -14 $(CHECKS)/timing_excerpt.rst

# tile and top IR drop together
ir-sum:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/ir_sum.py --tile $(TILE_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json $(CHECK_LOG)

# Each check runs on its committed bad case and on a missing input, and must
# fail on both with the reason named.
CASES = tests/cases
CASE_OUT = $(CHECKS)/cases

test-checks: $(CELL_MODELS)
	@rm -rf $(CASE_OUT)
	@mkdir -p $(CASE_OUT)
	! $(PYTHON) scripts/reset_xsim.py --out $(CASE_OUT)/reset --sources $(CASES)/reset_xsim/dbf_top_enable_only.sv \
		> $(CASE_OUT)/reset_xsim.txt 2>&1
	grep -q "^X dn_valid" $(CASE_OUT)/reset_xsim.txt
	! $(PYTHON) scripts/reset_xsim.py --out $(CASE_OUT)/reset --sources $(CASES)/reset_xsim/missing.sv \
		> $(CASE_OUT)/reset_xsim_missing.txt 2>&1
	grep -q "missing input" $(CASE_OUT)/reset_xsim_missing.txt

	! $(PYTHON) scripts/scan_shift.py --top dbf_tile --netlist $(CASES)/scan_shift/tile_bad_chains.v --chains 4 \
		--cells $(CELL_MODELS) --out $(CASE_OUT)/scan > $(CASE_OUT)/scan_shift.txt 2>&1
	grep -q "^PASS chain 0" $(CASE_OUT)/scan_shift.txt
	grep -q "^FAIL chain 1: 2 flops" $(CASE_OUT)/scan_shift.txt
	grep -q "^FAIL chain 2: broken" $(CASE_OUT)/scan_shift.txt
	! $(PYTHON) scripts/scan_shift.py --top dbf_tile --netlist $(CASES)/scan_shift/missing.v --chains 4 \
		--cells $(CELL_MODELS) --out $(CASE_OUT)/scan > $(CASE_OUT)/scan_shift_missing.txt 2>&1
	grep -q "missing input" $(CASE_OUT)/scan_shift_missing.txt

	! LEVEL=dbf_tile DATABASE=$(CASES)/design_shares/tile_slvt_hold.def LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
		SDC=$(CASES)/design_shares/tile.sdc SLOW_LIB_FILES="$(WC_NLDM_LIB_FILES)" $(SHARES) \
		> $(CASE_OUT)/design_shares.txt 2>&1
	grep -q "^FAIL SLVT share: 40.0%" $(CASE_OUT)/design_shares.txt
	grep -q "^FAIL hold-buffer share" $(CASE_OUT)/design_shares.txt
	grep -q "^FAIL read slack beam 0" $(CASE_OUT)/design_shares.txt
	! LEVEL=dbf_top DATABASE=$(CASES)/design_shares/missing.odb $(SHARES) > $(CASE_OUT)/design_shares_missing.txt 2>&1
	grep -q "^FAIL inputs" $(CASE_OUT)/design_shares_missing.txt

	! CORNER=slow TILE_OUT=$(CASES)/flat_timing/tile TOP_OUT=$(CASES)/flat_timing/top SDC=$(CASES)/flat_timing/top.sdc \
		LIB_FILES="$(WC_NLDM_LIB_FILES)" $(FLAT_TIMING) > $(CASE_OUT)/flat_timing.txt 2>&1
	grep -q "^FAIL insertion delay" $(CASE_OUT)/flat_timing.txt
	grep -q "^FAIL skew" $(CASE_OUT)/flat_timing.txt
	grep -q "^PASS parasitics" $(CASE_OUT)/flat_timing.txt
	grep -q "^FAIL read slack u_tile0 beam 0: 0 address" $(CASE_OUT)/flat_timing.txt
	! CORNER=slow TILE_OUT=$(CASES)/flat_timing/missing TOP_OUT=$(CASES)/flat_timing/top SDC=$(CASES)/flat_timing/top.sdc \
		LIB_FILES="$(WC_NLDM_LIB_FILES)" $(FLAT_TIMING) > $(CASE_OUT)/flat_timing_missing.txt 2>&1
	grep -q "^FAIL inputs" $(CASE_OUT)/flat_timing_missing.txt

	! $(PYTHON) scripts/timing_excerpt.py --out dbf_tile=$(CASES)/timing_excerpt > $(CASE_OUT)/timing_excerpt.txt 2>&1
	grep -q "^FAIL .*sta.tsv:3: unparsed slack row" $(CASE_OUT)/timing_excerpt.txt
	! $(PYTHON) scripts/timing_excerpt.py --out dbf_tile=$(CASES)/missing > $(CASE_OUT)/timing_excerpt_missing.txt 2>&1
	grep -q "^FAIL .*missing/timing/func/SS is missing" $(CASE_OUT)/timing_excerpt_missing.txt

	! $(PYTHON) scripts/ir_sum.py --tile $(CASES)/ir_sum/tile_report.json --top $(CASES)/ir_sum/top_report.json \
		> $(CASE_OUT)/ir_sum.txt 2>&1
	grep -q "^FAIL VDD" $(CASE_OUT)/ir_sum.txt
	grep -q "^PASS VSS" $(CASE_OUT)/ir_sum.txt
	! $(PYTHON) scripts/ir_sum.py --tile $(CASES)/ir_sum/tile_report.json --top $(CASES)/ir_sum/missing.json \
		> $(CASE_OUT)/ir_sum_missing.txt 2>&1
	grep -q "is missing" $(CASE_OUT)/ir_sum_missing.txt
	@echo "every check failed on its bad case and on a missing input, as expected"
