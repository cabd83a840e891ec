# Scan flush and four-state checks

PYTHON ?= python3

TESTS_BUILD := build/verif
TESTS_THREADS ?= 4

# Latest netlist of a level with stitched chains: the newest database among the
# flow's stages from scan_stitch on, written as Verilog
SCAN_STAGES := final eco route cts detail_place scan_stitch
scan_db = $(firstword $(shell ls -t $(foreach stage,$(SCAN_STAGES),build/pnr/$(1)/$(stage).odb) 2>/dev/null))

SCAN_FLUSH := $(PYTHON) tests/scan_flush/scan_flush.py --out $(TESTS_BUILD)/scan_flush -j $(TESTS_THREADS)
SCAN_TILE_NETLIST := $(TESTS_BUILD)/scan_flush/irc_tile.v
SCAN_TOP_NETLIST := $(TESTS_BUILD)/scan_flush/irc_top.v

.PHONY: scan-netlists scan-flush scan-flush-tile scan-flush-top scan-flush-fails
scan-netlists:
	@mkdir -p $(TESTS_BUILD)/scan_flush
	PNR_DB=$(call scan_db,irc_tile) PNR_NETLIST=$(SCAN_TILE_NETLIST) $(PNR) -exit tools/db_netlist.tcl > $(SCAN_TILE_NETLIST).log 2>&1
	PNR_DB=$(call scan_db,irc_top) PNR_NETLIST=$(SCAN_TOP_NETLIST) $(PNR) -exit tools/db_netlist.tcl > $(SCAN_TOP_NETLIST).log 2>&1
	@echo "scan-netlists: $(call scan_db,irc_tile) and $(call scan_db,irc_top)"

scan-flush: scan-flush-tile scan-flush-top

scan-flush-tile: scan-netlists
	$(SCAN_FLUSH) --level tile $(SCAN_TILE_NETLIST)

scan-flush-top: scan-netlists
	$(SCAN_FLUSH) --level top $(SCAN_TOP_NETLIST) --tile-netlist $(SCAN_TILE_NETLIST)

# The flush must refuse a tile whose chain has one flop with SE tied low
scan-flush-fails: scan-netlists
	@if $(SCAN_FLUSH) --level tile $(SCAN_TILE_NETLIST) --break se; then \
		echo "scan-flush-fails: the flush passed a broken chain"; exit 1; \
	else echo "scan-flush-fails: the flush refused the broken chain, as it must"; fi

# Four-state run of irc_top from an unknown start, and runs of the top bench from random starts
XPROP_FILES := $(TESTS_BUILD)/xprop/files.f
XPROP_SIM = $(SIM) sim -f $(XPROP_FILES) --timescale 1ns/1ps --threads $(TESTS_THREADS) --build-threads $(TESTS_THREADS)
RANDOM_STARTS ?= random:1 random:2 random:3 1 0

.PHONY: xprop xprop-fails reset-random tests-force
tests-force:
$(XPROP_FILES): tests-force
	@mkdir -p $(@D)
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/irc_top.json'))['files']))" > $@.new
	@printf "tb/sram/fakeram7_256x32.sv\ntb/sram/fakeram7_64x256.sv\ntests/xprop/icg_cells.sv\n" >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@

xprop: $(XPROP_FILES)
	$(XPROP_SIM) tests/xprop/irc_top_xprop_tb.sv --top irc_top_xprop_tb > $(TESTS_BUILD)/xprop/xprop.log 2>&1
	@grep -E "^XPROP|irc_top_xprop_tb:" $(TESTS_BUILD)/xprop/xprop.log
	@grep -q "^XPROP PASS" $(TESTS_BUILD)/xprop/xprop.log

# With no reset the control outputs stay unknown, which the check must report
xprop-fails: $(XPROP_FILES)
	$(XPROP_SIM) tests/xprop/irc_top_xprop_tb.sv --top irc_top_xprop_tb +reset_cycles=0 > $(TESTS_BUILD)/xprop/xprop_fails.log 2>&1
	@grep -m 3 -E "^XPROP" $(TESTS_BUILD)/xprop/xprop_fails.log
	@if grep -q "^XPROP PASS" $(TESTS_BUILD)/xprop/xprop_fails.log; then \
		echo "xprop-fails: the check passed a block without reset"; exit 1; \
	else echo "xprop-fails: the check refused the block without reset, as it must"; fi

# The power_up case: one reset of RESET_CYCLES from a start of random, all-one or all-zero registers
reset-random: $(XPROP_FILES)
	@status=0; for start in $(RANDOM_STARTS); do \
		$(XPROP_SIM) tb/irc_top_tb.sv --top irc_top_tb --two-state=$$start --two-state-module irc_top \
			+test=power_up +power_up > $(TESTS_BUILD)/xprop/reset_$$start.log 2>&1; \
		if grep -q "^BENCH PASS" $(TESTS_BUILD)/xprop/reset_$$start.log; then echo "reset-random: start $$start PASS"; \
		else echo "reset-random: start $$start FAIL"; status=1; fi; \
	done; exit $$status
