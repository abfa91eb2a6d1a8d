# Reset pulses with test_mode high, on the RTL and the signed-off netlists

TEST_MODE_RESET = $(CHECKS)/test_mode_reset
TEST_MODE_RESET_RUN = $(PYTHON) scripts/test_mode_reset.py
TEST_MODE_RESET_LOG = 2>&1 | tee $(CHECKS)/$@.txt

# In test_mode a reset must span a rising edge of both clocks. A rst_n pulse
# that only clk sees, during a register access, leaves the port waiting for an
# acknowledge that never comes (test-mode-reset-hazard), so the checks leave
# that pulse class out (classes 14 of 15).
TEST_MODE_RESET_CLASSES = +classes=14

# The netlists run at about 12 ns of simulated time per second, so they take
# the 400 ps rst_n pulse in four handshake phases (before launch, launch,
# busy 2, done) and the 2 ns cfg_rst_n pulse in two (launch, done). Register
# values are defined in test_mode only where the clock gates follow their
# enables, so release 1.0's netlists run without them.
TEST_MODE_RESET_NETLIST_RST = +resets=1 +widths=2 +phases=150
TEST_MODE_RESET_NETLIST_CFG_RST = +resets=2 +widths=2 +phases=132
TEST_MODE_RESET_VALUES ?=
NETLIST_SOURCES = --netlist $(TOP_NETLIST) --block $(TILE_NETLIST) --sources $(CELL_MODELS) $(SRAM_MODELS)

# Long rst_n pulses with a write held across them, released at 26 points over
# a cfg_clk period, densest in its last 1.8 ns (+releases=N runs every Nth).
# The netlists take five of them, about 2 us of simulated time. Release 1.1's
# port hangs when rst_n rises shortly before a cfg_clk edge with cfg_req high,
# so its RTL is the bad case.
TEST_MODE_RESET_RELEASES = +releases=1
TEST_MODE_RESET_NETLIST_RELEASES = +resets=0 +releases=6
TEST_MODE_RESET_HANG_RTL ?= $(shell $(PYTHON) flow/rtl_files.py design.json)

.PHONY: test-mode-reset test-mode-reset-rtl test-mode-reset-rtl-normal test-mode-reset-mutant \
	test-mode-reset-netlist-rst test-mode-reset-netlist-cfg-rst test-mode-reset-hazard \
	test-mode-reset-netlist-releases test-mode-reset-release-hang

test-mode-reset: test-mode-reset-mutant test-mode-reset-release-hang test-mode-reset-rtl-normal test-mode-reset-rtl \
	test-mode-reset-netlist-rst test-mode-reset-netlist-cfg-rst test-mode-reset-netlist-releases

test-mode-reset-rtl:
	@mkdir -p $(TEST_MODE_RESET)
	$(TEST_MODE_RESET_RUN) --out $(TEST_MODE_RESET)/rtl --sources $(TOP_RTL) $(SRAM_MODELS) \
		--define RTL_PROBES --plusargs +values $(TEST_MODE_RESET_CLASSES) $(TEST_MODE_RESET_RELEASES) \
		$(TEST_MODE_RESET_LOG)

# the same pulses with test_mode low, where the synchronizers stretch them
test-mode-reset-rtl-normal:
	@mkdir -p $(TEST_MODE_RESET)
	$(TEST_MODE_RESET_RUN) --out $(TEST_MODE_RESET)/rtl_normal --sources $(TOP_RTL) $(SRAM_MODELS) \
		--define RTL_PROBES --plusargs +values +test_mode=0 $(TEST_MODE_RESET_RELEASES) $(TEST_MODE_RESET_LOG)

# every pulse class; fails on the clk-only pulses
test-mode-reset-hazard:
	@mkdir -p $(TEST_MODE_RESET)
	$(TEST_MODE_RESET_RUN) --out $(TEST_MODE_RESET)/hazard --sources $(TOP_RTL) $(SRAM_MODELS) \
		--define RTL_PROBES --plusargs +values $(TEST_MODE_RESET_LOG)

# The bench must fail on a chain stage whose dn_valid rises one cycle early
# after a reset. The mutant runs a few trials whose pulses reach both clocks.
MUTANT_DIR = $(TEST_MODE_RESET)/mutant
test-mode-reset-mutant:
	@mkdir -p $(MUTANT_DIR)
	sed 's/centre_running <= west_running;/centre_running <= 1'"'"'b1;/' rtl/chain_stage.sv > $(MUTANT_DIR)/chain_stage.sv
	! cmp -s rtl/chain_stage.sv $(MUTANT_DIR)/chain_stage.sv
	$(TEST_MODE_RESET_RUN) --out $(MUTANT_DIR) --expect-fail \
		--sources $(filter-out rtl/chain_stage.sv,$(TOP_RTL)) $(MUTANT_DIR)/chain_stage.sv $(SRAM_MODELS) \
		--plusargs +resets=1 +classes=8 +widths=2 +phases=3 $(TEST_MODE_RESET_LOG)

# the long pulses alone on release 1.1's RTL, which must fail
test-mode-reset-release-hang:
	@mkdir -p $(TEST_MODE_RESET)
	$(TEST_MODE_RESET_RUN) --out $(TEST_MODE_RESET)/release_hang --expect-fail \
		--sources $(TEST_MODE_RESET_HANG_RTL) $(SRAM_MODELS) \
		--define RTL_PROBES --plusargs +values +resets=0 $(TEST_MODE_RESET_RELEASES) $(TEST_MODE_RESET_LOG)

test-mode-reset-netlist-rst: $(CELL_MODELS)
	@mkdir -p $(TEST_MODE_RESET)
	$(TEST_MODE_RESET_RUN) --out $(TEST_MODE_RESET)/netlist_rst $(NETLIST_SOURCES) \
		--plusargs $(TEST_MODE_RESET_VALUES) $(TEST_MODE_RESET_NETLIST_RST) $(TEST_MODE_RESET_CLASSES) \
		$(TEST_MODE_RESET_LOG)

test-mode-reset-netlist-cfg-rst: $(CELL_MODELS)
	@mkdir -p $(TEST_MODE_RESET)
	$(TEST_MODE_RESET_RUN) --out $(TEST_MODE_RESET)/netlist_cfg_rst $(NETLIST_SOURCES) \
		--plusargs $(TEST_MODE_RESET_VALUES) $(TEST_MODE_RESET_NETLIST_CFG_RST) $(TEST_MODE_RESET_LOG)

test-mode-reset-netlist-releases: $(CELL_MODELS)
	@mkdir -p $(TEST_MODE_RESET)
	$(TEST_MODE_RESET_RUN) --out $(TEST_MODE_RESET)/netlist_releases $(NETLIST_SOURCES) \
		--plusargs $(TEST_MODE_RESET_VALUES) $(TEST_MODE_RESET_NETLIST_RELEASES) $(TEST_MODE_RESET_LOG)
