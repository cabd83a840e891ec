# Measurements that sign-off does not make: flat timing and clock insertion,
# utilization, SLVT share, power ratios and the angle broadcast.  Each target
# prints its figures with their limits and fails when one is over.

include tools/tools.mk

MEASURE_BUILD ?= build
# Output folder; give each layout its own, such as build/measure/f12
MEASURE_OUT ?= $(MEASURE_BUILD)/measure
MEASURE_DIR := $(MEASURE_OUT)
MEASURE_NETS := $(MEASURE_DIR)/nets
MEASURE_THREADS ?= 4
MEASURE_MODES ?= func shift
MEASURE_CORNERS ?= SS TT FF
MEASURE_TILE_VIEWS ?= $(MEASURE_BUILD)/pnr/irc_tile/views
# Databases to export; empty takes sign-off's final netlists, else the flow's latest stage
MEASURE_TILE_DB ?=
MEASURE_TOP_DB ?=
MEASURE_PYTHON ?= python3
MEASURE_PNR ?= $(PNR)
export PNR
MEASURE_VERILATOR ?= verilator
MEASURE_POWER := $(MEASURE_DIR)/power
MEASURE_POWER_THREADS ?= 4

.PHONY: measure measure-nets measure-timing measure-utilization measure-slvt measure-broadcast \
	measure-power measure-power-nets measure-power-sim measure-fails

# Every measurement, each run even when an earlier one fails
measure:
	@status=0; for target in measure-timing measure-utilization measure-slvt measure-broadcast measure-power; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

# Netlists and parasitics of both levels
measure-nets:
	@MEASURE_TILE_VIEWS=$(MEASURE_TILE_VIEWS) scripts/measure/export.sh irc_tile $(MEASURE_NETS) $(MEASURE_TILE_DB)
	@MEASURE_TILE_VIEWS=$(MEASURE_TILE_VIEWS) scripts/measure/export.sh irc_top $(MEASURE_NETS) $(MEASURE_TOP_DB)

# Flat timing, clock insertion, skew and clock slew in every mode and corner,
# and the top's own timing with the tile's Liberty views beside it; every
# driver with a load must have parasitics, and every mode and corner must
# give its figures
measure-timing: measure-nets
	@rm -rf $(MEASURE_DIR)/timing
	@mkdir -p $(MEASURE_DIR)/timing
	@status=0; for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
		MEASURE_TILE_VIEWS= MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_NETS=$(MEASURE_NETS) \
			MEASURE_REPORTS=$(MEASURE_DIR)/timing/flat/$$mode/$$corner \
			$(MEASURE_PNR) -exit scripts/measure/flat_timing.tcl > $(MEASURE_DIR)/timing/flat_$${mode}_$$corner.log 2>&1 \
			|| status=1; \
		if [ -f $(MEASURE_TILE_VIEWS)/irc_tile_slow.lib ]; then \
			MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_NETS=$(MEASURE_NETS) \
				MEASURE_TILE_VIEWS=$(MEASURE_TILE_VIEWS) MEASURE_REPORTS=$(MEASURE_DIR)/timing/views/$$mode/$$corner \
				$(MEASURE_PNR) -exit scripts/measure/flat_timing.tcl > $(MEASURE_DIR)/timing/views_$${mode}_$$corner.log 2>&1 \
				|| true; \
		fi; \
	done; done; \
	$(MEASURE_PYTHON) scripts/measure/timing_table.py $(MEASURE_DIR)/timing --modes "$(MEASURE_MODES)" --corners "$(MEASURE_CORNERS)" \
		|| status=1; \
	exit $$status

# Utilization of the tile's core and of the strip's rows
MEASURE_UTILIZATION_MAX ?= 70
measure-utilization:
	@mkdir -p $(MEASURE_DIR)/utilization
	@rm -f $(MEASURE_DIR)/utilization/summary.txt
	@status=0; for level in irc_tile irc_top; do \
		if [ $$level = irc_tile ]; then given="$(MEASURE_TILE_DB)"; else given="$(MEASURE_TOP_DB)"; fi; \
		database=$$(scripts/measure/latest_db.sh $$level $$given) || exit 1; \
		MEASURE_LEVEL=$$level MEASURE_DB=$$database MEASURE_MAX=$(MEASURE_UTILIZATION_MAX) \
			MEASURE_SUMMARY=$(MEASURE_DIR)/utilization/summary.txt \
			$(MEASURE_PNR) -exit scripts/measure/utilization.tcl > $(MEASURE_DIR)/utilization/$$level.log 2>&1 || status=1; \
	done; cat $(MEASURE_DIR)/utilization/summary.txt; exit $$status

# SLVT share of the tile, the top and the block (the tile counted 16 times)
measure-slvt: measure-nets
	@status=0; \
	echo "slvt: irc_tile ($$(sed -n 's/^database //p' $(MEASURE_NETS)/irc_tile.source))"; \
	$(MEASURE_PYTHON) scripts/slvt_share.py $(MEASURE_NETS)/irc_tile.v || status=1; \
	echo "slvt: irc_top ($$(sed -n 's/^database //p' $(MEASURE_NETS)/irc_top.source))"; \
	$(MEASURE_PYTHON) scripts/slvt_share.py $(MEASURE_NETS)/irc_top.v || status=1; \
	echo "slvt: block, the top and 16 tiles"; \
	$(MEASURE_PYTHON) scripts/slvt_share.py $(MEASURE_NETS)/irc_top.v $(foreach i,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,$(MEASURE_NETS)/irc_tile.v) || status=1; \
	exit $$status

# Angle broadcast: the tile bench's figure (its chain run, built here) and the
# registers counted in the synthesized netlists and in the layout netlists
MEASURE_TILE_SYNTH ?= $(MEASURE_BUILD)/synth/irc_tile/irc_tile.v
MEASURE_TOP_SYNTH ?= $(MEASURE_BUILD)/synth/irc_top/irc_top.v
MEASURE_TILE_BENCH := $(MEASURE_DIR)/tile_bench
MEASURE_TILE_FILES = $(shell $(MEASURE_PYTHON) -c "import json; d = json.load(open('designs/irc_tile.json')); print(' '.join(d['files'] + d['bench']['files']))")
MEASURE_CHAIN_LOG := $(MEASURE_TILE_BENCH)/chain.log

$(MEASURE_TILE_BENCH)/obj/irc_tile_tb: $(MEASURE_POWER)/cells.v designs/irc_tile.json $(MEASURE_TILE_FILES)
	@mkdir -p $(MEASURE_TILE_BENCH)
	$(MEASURE_VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module irc_tile_tb \
		-j $(MEASURE_THREADS) -Mdir $(MEASURE_TILE_BENCH)/obj -o irc_tile_tb $(MEASURE_POWER)/cells.v $(MEASURE_TILE_FILES) \
		> $(MEASURE_TILE_BENCH)/build.log 2>&1 || { tail -20 $(MEASURE_TILE_BENCH)/build.log; exit 1; }

measure-broadcast: measure-nets $(MEASURE_TILE_BENCH)/obj/irc_tile_tb
	@status=0; \
	$(MEASURE_TILE_BENCH)/obj/irc_tile_tb +test=chain +period_ns=0.8889 > $(MEASURE_CHAIN_LOG) 2>&1 || status=1; \
	if grep -q "^BENCH PASS" "$(MEASURE_CHAIN_LOG)"; then \
		cycles=$$(sed -n 's/^FIGURE broadcast_cycles //p' "$(MEASURE_CHAIN_LOG)"); \
		if [ -n "$$cycles" ] && [ "$$cycles" -le 4 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
		echo "FIGURE broadcast_cycles $${cycles:-missing} cycles limit <= 4 $$verdict (tile bench, $(MEASURE_CHAIN_LOG))"; \
	else echo "broadcast: the tile bench's chain run did not pass ($(MEASURE_CHAIN_LOG))"; status=1; fi; \
	for pair in "$(MEASURE_TOP_SYNTH) $(MEASURE_TILE_SYNTH)" "$(MEASURE_NETS)/irc_top.v $(MEASURE_NETS)/irc_tile.v"; do \
		set -- $$pair; \
		out=$$($(MEASURE_PYTHON) scripts/measure/broadcast.py --top $$1 --tile $$2) || status=1; \
		echo "$$out" | grep -E "FIGURE|FAIL"; \
	done; \
	exit $$status

# Power ratios at TT from gate-level activity (power_windows.py and
# runs/measure_power.rst give the windows): the top bench's idle, quarter-load
# and full-load runs on the top netlist with its 16 tile netlists.  Each run
# goes once through the RTL bench, whose workload events (power_tb.sv) place
# the windows (power_windows.py), and once through the gate-level bench of
# each trace group, which dumps the run from the first window to the last;
# each tile's activity comes from the group that traces it (power_merge.py).
# Cell models, the RTL bench and the VCD reader sit in MEASURE_POWER; the
# netlists, the gate-level benches and the runs of one layout in
# MEASURE_POWER_OUT, which is named after MEASURE_TOP_DB when that is given.
MEASURE_POWER_OUT ?= $(MEASURE_POWER)$(if $(MEASURE_TOP_DB),_$(subst /,_,$(patsubst build/pnr/%.odb,%,$(MEASURE_TOP_DB))))
MEASURE_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	--top-module measure_power_tb -o power_tb
MEASURE_RTL_FILES = $(shell $(MEASURE_PYTHON) -c "import json; d = json.load(open('designs/irc_top.json')); print(' '.join(d['files'] + d['bench']['files']))")
MEASURE_SRAM_MODELS := tb/sram/fakeram7_256x32.sv tb/sram/fakeram7_64x256.sv

$(MEASURE_POWER)/cells.v: scripts/measure/cell_models.py
	@mkdir -p $(@D)
	$(MEASURE_PYTHON) scripts/measure/cell_models.py $@

# RTL bench with the same wrapper, for each run's events
$(MEASURE_POWER)/rtl/obj/power_tb: $(MEASURE_POWER)/cells.v scripts/measure/power_tb.sv designs/irc_top.json $(MEASURE_RTL_FILES)
	@mkdir -p $(MEASURE_POWER)/rtl
	$(MEASURE_VERILATOR) $(MEASURE_VERILATOR_FLAGS) -j $(MEASURE_POWER_THREADS) -Mdir $(MEASURE_POWER)/rtl/obj \
		$(MEASURE_POWER)/cells.v $(MEASURE_RTL_FILES) scripts/measure/power_tb.sv > $(MEASURE_POWER)/rtl/build.log 2>&1 \
		|| { tail -20 $(MEASURE_POWER)/rtl/build.log; exit 1; }

# Netlists and parasitics of the power runs, exported apart from measure-nets
# so that the runs of each layout keep their own; a top whose routed wires
# have shorts gets the extraction of the flow's final stage
MEASURE_POWER_NETS := $(MEASURE_POWER_OUT)/nets
measure-power-nets:
	@MEASURE_TILE_VIEWS=$(MEASURE_TILE_VIEWS) MEASURE_THREADS=$(MEASURE_POWER_THREADS) \
		scripts/measure/power_nets.sh $(MEASURE_POWER_NETS) "$(MEASURE_TILE_DB)" "$(MEASURE_TOP_DB)"

# Gate-level benches: the exported netlists with cell models from Liberty.  A
# flat build of all 16 tiles did not end in 25 minutes at 23 GB, so the tile
# is built once as a hierarchical block, which is not traced: Verilator
# writes a traced block's changes under codes of the top's own nets.  The
# tiles of one trace group are instances of a copy of the tile under another
# module name, built flat and traced.  Each group has a bench of its own, so
# that every tile is traced in exactly one of them; a group is named by its
# tiles joined by '-'.  Only cell pins are traced, not the cell models'
# internal signals.  The tile's trace set-up files take 12 minutes each at
# -O1 and under a minute at -O0, so slow code gets -O0.  The power session
# reads the very netlists that were simulated; their copies for the bench
# differ only where Verilator needs another name (power_netlist.py).
MEASURE_TRACE_GROUPS ?= r0c0-r0c1-r0c2-r0c3 r1c0-r1c1-r1c2-r1c3 r2c0-r2c1-r2c2-r2c3 r3c0-r3c1-r3c2-r3c3
MEASURE_GATE := $(MEASURE_POWER_OUT)/gate
MEASURE_GATE_BENCHES = $(foreach group,$(MEASURE_TRACE_GROUPS),$(MEASURE_GATE)/$(group)/obj/power_tb)

$(MEASURE_GATE)/irc_tile.v: $(MEASURE_POWER_NETS)/irc_tile.v scripts/measure/power_netlist.py
	@mkdir -p $(@D)
	$(MEASURE_PYTHON) scripts/measure/power_netlist.py $< $@

$(MEASURE_GATE)/irc_tile_traced.v: $(MEASURE_POWER_NETS)/irc_tile.v scripts/measure/power_netlist.py
	@mkdir -p $(@D)
	$(MEASURE_PYTHON) scripts/measure/power_netlist.py $< $@ --module irc_tile=irc_tile_traced

.PRECIOUS: $(MEASURE_GATE)/%/irc_top.v
$(MEASURE_GATE)/%/irc_top.v: $(MEASURE_POWER_NETS)/irc_top.v scripts/measure/power_netlist.py
	@mkdir -p $(@D)
	$(MEASURE_PYTHON) scripts/measure/power_netlist.py $< $@ $(foreach tile,$(subst -, ,$*),--instance u_tile_$(tile)=irc_tile_traced)

$(MEASURE_GATE)/%/obj/power_tb: $(MEASURE_GATE)/%/irc_top.v $(MEASURE_GATE)/irc_tile.v $(MEASURE_GATE)/irc_tile_traced.v \
		$(MEASURE_POWER)/cells.v scripts/measure/power_tb.sv scripts/measure/power_hier.vlt tb/irc_top_tb.sv
	@rm -rf $(MEASURE_GATE)/$*/obj
	$(MEASURE_VERILATOR) $(MEASURE_VERILATOR_FLAGS) --trace-vcd --trace-underscore -j $(MEASURE_POWER_THREADS) --hierarchical \
		-Mdir $(MEASURE_GATE)/$*/obj --x-initial unique --x-assign unique -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" scripts/measure/power_hier.vlt \
		rtl/irc_pkg.sv $(MEASURE_POWER)/cells.v $(MEASURE_SRAM_MODELS) $(MEASURE_GATE)/irc_tile.v \
		$(MEASURE_GATE)/irc_tile_traced.v $(MEASURE_GATE)/$*/irc_top.v \
		tb/irc_top_tb.sv scripts/measure/power_tb.sv > $(MEASURE_GATE)/$*/build.log 2>&1 \
		|| { tail -20 $(MEASURE_GATE)/$*/build.log; exit 1; }

# Reader of the gate-level VCD as it is written
$(MEASURE_POWER)/tool/vcd_activity: scripts/measure/vcd_activity.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -o $@ $<

# The groups' benches are built one after another unless make is given -j
measure-power-sim: measure-power-nets
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MEASURE_POWER)/rtl/obj/power_tb \
		$(MEASURE_GATE_BENCHES) $(MEASURE_POWER)/tool/vcd_activity

# The three runs one after another, each with its groups' simulations side by
# side (one thread each), then one power session over all its windows; no
# tile whose clock stops in a window may toggle an output in it
# (power_ports.py); the ratios; the power by unit
MEASURE_POWER_RUNS := idle:idle:+test=idle quarter:quarter:+test=quarter full:full:+test=blocks
MEASURE_POWER_SOURCE = $$(sed -n 's/^database //p' $(MEASURE_POWER_NETS)/irc_top.source) with $$(sed -n 's/^database //p' $(MEASURE_POWER_NETS)/irc_tile.source)
measure-power: measure-power-sim
	@status=0; for entry in $(MEASURE_POWER_RUNS); do \
		name=$${entry%%:*}; rest=$${entry#*:}; kind=$${rest%%:*}; \
		MEASURE_NETS=$(MEASURE_POWER_NETS) MEASURE_GROUPS="$(MEASURE_TRACE_GROUPS)" MEASURE_GATE=$(MEASURE_GATE) \
			MEASURE_RTL_BENCH=$(MEASURE_POWER)/rtl/obj/power_tb MEASURE_READER=$(MEASURE_POWER)/tool/vcd_activity \
			MEASURE_PYTHON=$(MEASURE_PYTHON) MEASURE_THREADS=$(MEASURE_POWER_THREADS) \
			scripts/measure/power_run.sh $$name $$kind "$${rest#*:}" $(MEASURE_POWER_OUT) > $(MEASURE_POWER_OUT)/$$name.out 2>&1 \
			|| status=1; \
		cat $(MEASURE_POWER_OUT)/$$name.out; \
		for window in $$(awk '$$1 == "window" && $$4 != "info" { print $$2 }' $(MEASURE_POWER_OUT)/$$name/windows.txt 2>/dev/null); do \
			$(MEASURE_PYTHON) scripts/measure/power_ports.py --saif $(MEASURE_POWER_OUT)/$$name/$$window.saif \
				--netlist $(MEASURE_POWER_NETS)/irc_top.v --name $$window > $(MEASURE_POWER_OUT)/$$name/$$window/ports.txt || status=1; \
			grep -E "FIGURE|FAIL|not found" $(MEASURE_POWER_OUT)/$$name/$$window/ports.txt; \
		done; \
	done; \
	$(MEASURE_PYTHON) scripts/measure/power_ratios.py --idle $(MEASURE_POWER_OUT)/idle --quarter $(MEASURE_POWER_OUT)/quarter \
		--full $(MEASURE_POWER_OUT)/full --source "$(MEASURE_POWER_SOURCE)" > $(MEASURE_POWER_OUT)/ratios.txt || status=1; \
	cat $(MEASURE_POWER_OUT)/ratios.txt; \
	$(MEASURE_PYTHON) scripts/measure/power_units.py --top $(MEASURE_POWER_NETS)/irc_top.v --tile $(MEASURE_POWER_NETS)/irc_tile.v \
		--idle $(MEASURE_POWER_OUT)/idle --quarter $(MEASURE_POWER_OUT)/quarter --full $(MEASURE_POWER_OUT)/full \
		> $(MEASURE_POWER_OUT)/units.txt || status=1; \
	grep -E "^(FIGURE|power_units:)" $(MEASURE_POWER_OUT)/units.txt; \
	exit $$status

# Each check refuses a faulty input: an extra register on a row's angle bus;
# 16 buffers in front of one tile's clock; a top SPEF without one net that
# joins a driver to a load; flat timing summaries with a mode and corner
# missing; a tile core filled with 20% more cells; a netlist of SLVT cells
# only; an idle run as busy as full load; a full-load run with no block
# period in steady state; a gate-level run whose events differ from the RTL
# run's; and trace groups that each trace every tile.  Where the measurement
# prints the figure at fault, the refusal must come from it.
MEASURE_FAILS := $(MEASURE_DIR)/fails
measure-fails: measure-nets
	@rm -rf $(MEASURE_FAILS)
	@mkdir -p $(MEASURE_FAILS)/nets $(MEASURE_FAILS)/spef
	@status=0; \
	refused() { if [ $$1 -ne 0 ]; then echo "measure-fails: $$2: refused, as it must"; \
		else echo "measure-fails: $$2: passed a faulty input"; status=1; fi; }; \
	because() { if ! grep -qE "$$2" "$$1"; then echo "measure-fails: $$3: not refused for its fault ($$2 not in $$1)"; status=1; fi; }; \
	$(MEASURE_PYTHON) scripts/measure/bad_inputs.py broadcast $(MEASURE_TOP_SYNTH) $(MEASURE_FAILS)/top_extra_register.v; \
	$(MEASURE_PYTHON) scripts/measure/broadcast.py --top $(MEASURE_FAILS)/top_extra_register.v --tile $(MEASURE_TILE_SYNTH) \
		> $(MEASURE_FAILS)/broadcast.txt; \
	result=$$?; grep FIGURE $(MEASURE_FAILS)/broadcast.txt; \
	refused $$result "broadcast with an extra register"; \
	cp $(MEASURE_NETS)/irc_tile.v $(MEASURE_NETS)/irc_top.spef $(MEASURE_NETS)/*.source $(MEASURE_FAILS)/nets/; \
	ln -sf $(abspath $(MEASURE_NETS))/irc_tile.spef $(MEASURE_FAILS)/nets/irc_tile.spef; \
	$(MEASURE_PYTHON) scripts/measure/bad_inputs.py clock $(MEASURE_NETS)/irc_top.v $(MEASURE_FAILS)/nets/irc_top.v; \
	MEASURE_TILE_VIEWS= MEASURE_MODE=func MEASURE_CORNER=TT MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_NETS=$(MEASURE_FAILS)/nets \
		MEASURE_REPORTS=$(MEASURE_FAILS)/timing $(MEASURE_PNR) -exit scripts/measure/flat_timing.tcl > $(MEASURE_FAILS)/timing.log 2>&1; \
	result=$$?; grep -E "FIGURE (clock_insertion_max|clock_skew|setup_wns)" $(MEASURE_FAILS)/timing/summary.txt; \
	refused $$result "flat timing with a delayed tile clock"; \
	because $(MEASURE_FAILS)/timing/summary.txt "FIGURE clock_skew .* FAIL" "flat timing with a delayed tile clock"; \
	cp $(MEASURE_NETS)/irc_tile.v $(MEASURE_NETS)/irc_top.v $(MEASURE_NETS)/*.source $(MEASURE_FAILS)/spef/; \
	ln -sf $(abspath $(MEASURE_NETS))/irc_tile.spef $(MEASURE_FAILS)/spef/irc_tile.spef; \
	$(MEASURE_PYTHON) scripts/measure/bad_inputs.py spef $(MEASURE_NETS)/irc_top.spef $(MEASURE_FAILS)/spef/irc_top.spef; \
	MEASURE_TILE_VIEWS= MEASURE_MODE=func MEASURE_CORNER=TT MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_NETS=$(MEASURE_FAILS)/spef \
		MEASURE_REPORTS=$(MEASURE_FAILS)/spef_timing $(MEASURE_PNR) -exit scripts/measure/flat_timing.tcl > $(MEASURE_FAILS)/spef_timing.log 2>&1; \
	result=$$?; grep -E "FIGURE unannotated" $(MEASURE_FAILS)/spef_timing/summary.txt; \
	refused $$result "flat timing with a net left without parasitics"; \
	because $(MEASURE_FAILS)/spef_timing/summary.txt "FIGURE unannotated_drivers_unexplained [1-9].* FAIL" \
		"flat timing with a net left without parasitics"; \
	if [ -d $(MEASURE_DIR)/timing/flat/shift/FF ]; then \
		mkdir -p $(MEASURE_FAILS)/table; cp -r $(MEASURE_DIR)/timing/flat $(MEASURE_FAILS)/table/; \
		rm -r $(MEASURE_FAILS)/table/flat/shift/FF; \
		$(MEASURE_PYTHON) scripts/measure/timing_table.py $(MEASURE_FAILS)/table --modes "$(MEASURE_MODES)" \
			--corners "$(MEASURE_CORNERS)" > $(MEASURE_FAILS)/table.txt; \
		result=$$?; grep "^timing:" $(MEASURE_FAILS)/table.txt | cut -c1-160; \
		refused $$result "timing table without shift FF"; \
		because $(MEASURE_FAILS)/table.txt "shift FF has no flat summary" "timing table without shift FF"; \
	else echo "measure-fails: timing table not tried, since measure-timing has not run"; status=1; fi; \
	MEASURE_DB=$$(scripts/measure/latest_db.sh irc_tile $(MEASURE_TILE_DB)) MEASURE_BAD=$(MEASURE_FAILS)/tile_overfilled.odb \
		MEASURE_ADDED=20 $(MEASURE_PNR) -exit scripts/measure/bad_db.tcl > $(MEASURE_FAILS)/bad_db.log 2>&1; \
	rm -f $(MEASURE_FAILS)/utilization.txt; \
	MEASURE_LEVEL=irc_tile MEASURE_DB=$(MEASURE_FAILS)/tile_overfilled.odb MEASURE_MAX=$(MEASURE_UTILIZATION_MAX) \
		MEASURE_SUMMARY=$(MEASURE_FAILS)/utilization.txt $(MEASURE_PNR) -exit scripts/measure/utilization.tcl > $(MEASURE_FAILS)/utilization.log 2>&1; \
	result=$$?; grep "FIGURE tile_utilization " $(MEASURE_FAILS)/utilization.txt; \
	refused $$result "utilization of an overfilled tile"; \
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(MEASURE_NETS)/irc_tile.v > $(MEASURE_FAILS)/irc_tile_all_slvt.v; \
	out=$$($(MEASURE_PYTHON) scripts/slvt_share.py $(MEASURE_FAILS)/irc_tile_all_slvt.v); \
	result=$$?; echo "$$out" | grep "SLVT"; \
	refused $$result "SLVT share of an all-SLVT tile"; \
	if [ -f $(MEASURE_POWER_OUT)/full/windows.txt ] && [ -f $(MEASURE_POWER_OUT)/quarter/windows.txt ]; then \
		$(MEASURE_PYTHON) scripts/measure/bad_inputs.py idle $(MEASURE_POWER_OUT)/full $(MEASURE_FAILS)/busy_idle; \
		$(MEASURE_PYTHON) scripts/measure/power_ratios.py --idle $(MEASURE_FAILS)/busy_idle --quarter $(MEASURE_POWER_OUT)/quarter \
			--full $(MEASURE_POWER_OUT)/full --source "the full-load run given as the idle run" > $(MEASURE_FAILS)/busy_idle.txt; \
		result=$$?; grep "FIGURE power_ratio" $(MEASURE_FAILS)/busy_idle.txt | cut -c1-120; \
		refused $$result "power ratios with a busy idle run"; \
		because $(MEASURE_FAILS)/busy_idle.txt "FIGURE power_ratio_idle_full_pct .* FAIL" "power ratios with a busy idle run"; \
		$(MEASURE_PYTHON) scripts/measure/power_windows.py $(MEASURE_POWER_OUT)/idle/rtl.log --kind full > $(MEASURE_FAILS)/windows.txt; \
		result=$$?; cat $(MEASURE_FAILS)/windows.txt; \
		refused $$result "full-load windows of the idle run"; \
		group=$$(ls $(MEASURE_POWER_OUT)/quarter/groups | head -1); \
		$(MEASURE_PYTHON) scripts/measure/power_windows.py $(MEASURE_POWER_OUT)/full/rtl.log --kind full \
			--gate $(MEASURE_POWER_OUT)/quarter/groups/$$group/gate.log > $(MEASURE_FAILS)/events.txt; \
		result=$$?; cut -c1-160 $(MEASURE_FAILS)/events.txt; \
		refused $$result "gate-level events of another run"; \
		saif=$$(ls $(MEASURE_POWER_OUT)/full/*.saif | head -1); \
		$(MEASURE_PYTHON) scripts/measure/power_merge.py $(foreach group,$(MEASURE_TRACE_GROUPS),--group $(group)=$$saif) \
			--out $(MEASURE_FAILS)/merged.saif > $(MEASURE_FAILS)/merge.txt; \
		result=$$?; tail -1 $(MEASURE_FAILS)/merge.txt; \
		refused $$result "trace groups that each trace every tile"; \
		because $(MEASURE_FAILS)/merge.txt "is traced in 4 groups" "trace groups that each trace every tile"; \
	else echo "measure-fails: power checks not tried, since measure-power has not run"; status=1; fi; \
	exit $$status

# Crosstalk: each level's final layout timed by the layout tool without and
# with its crosstalk terms (set_signoff_parts -crosstalk_terms 0 and 1 under
# set_signoff_aim), one corner a session, setup judged at SS and hold at FF,
# in each mode of XTALK_MODES (functional: constraints/LEVEL_func.sdc, scan
# shift: constraints/LEVEL_shift.sdc) (scripts/measure/xtalk.tcl;
# runs/r_xtalk.rst, runs/r_xtalk_flat_shift.rst).  The layouts are folders
# with final.odb; the top's tiles are timed by the tile's views.  The level
# "flat" is the top with the sixteen tiles' netlists and parasitics, exported
# from the two final.odb files into XTALK_NETS by make measure-nets
# (export.sh) and loaded by flat_load.tcl; it has no port budgets.
# Parasitics are the layout tool's extraction, or, where a SPEF folder is
# given, CORNER.spef of that folder (sign-off's parasitics/); the flat
# sessions take both levels' folders or neither.  Each session writes its
# figures, worst paths, nets and tile ports into XTALK_OUT/LEVEL_CORNER
# (functional) or XTALK_OUT/LEVEL_CORNER_MODE, and XTALK_OUT/sessions.txt
# lists the sessions (scripts/measure/xtalk_tables.py reads it).  The levels
# run side by side (XTALK_SIDE_BY_SIDE=0: one after the other), the sessions
# of one level one after the other, each with MEASURE_THREADS threads.  The
# target fails when a session does not run, does not finish or its check
# misses with crosstalk terms.
XTALK_TILE_DIR ?= $(MEASURE_BUILD)/pnr/irc_tile
XTALK_TOP_DIR ?= $(MEASURE_BUILD)/pnr/irc_top
XTALK_TILE_VIEWS ?= $(XTALK_TILE_DIR)/views
XTALK_TILE_SPEF_DIR ?=
XTALK_TOP_SPEF_DIR ?=
XTALK_LEVELS ?= irc_tile irc_top flat
XTALK_MODES ?= func shift
XTALK_CORNERS ?= SS FF
XTALK_OUT ?= $(MEASURE_DIR)/xtalk
XTALK_NETS ?= $(MEASURE_DIR)/xtalk_nets
XTALK_SIDE_BY_SIDE ?= 1
XTALK_SHOWN := setup_wns_(plain|aim|xtalk)|setup_tns_xtalk|hold_wns_(plain|aim|xtalk)|hold_tns_xtalk|(setup|hold)_wns_loss_xtalk|net_(late|early)_delta_max
# Netlists and parasitics of the flat sessions: make measure-nets on the
# layouts of XTALK_TILE_DIR and XTALK_TOP_DIR, into XTALK_NETS
XTALK_EXPORT = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-nets MEASURE_NETS=$(XTALK_NETS) \
	MEASURE_TILE_DB=$(XTALK_TILE_DIR)/final.odb MEASURE_TOP_DB=$(XTALK_TOP_DIR)/final.odb MEASURE_TILE_VIEWS=$(XTALK_TILE_VIEWS)

.PHONY: measure-xtalk measure-xtalk-fails
measure-xtalk:
	@rm -rf $(XTALK_OUT)
	@mkdir -p $(XTALK_OUT)
	@start=$$(date +%s); status=0; \
	name() { if [ $$2 = func ]; then echo $${1}_$$3; else echo $${1}_$${3}_$$2; fi; }; \
	for level in $(XTALK_LEVELS); do for mode in $(XTALK_MODES); do for corner in $(XTALK_CORNERS); do \
		echo "$$level $$mode $$corner $$(name $$level $$mode $$corner)" >> $(XTALK_OUT)/sessions.txt; \
	done; done; done; \
	case " $(XTALK_LEVELS) " in *" flat "*) \
		$(XTALK_EXPORT) > $(XTALK_OUT)/nets.log 2>&1 \
			|| echo "measure-xtalk: the flat sessions' netlists were not exported ($(XTALK_OUT)/nets.log)"; \
		grep "^export:" $(XTALK_OUT)/nets.log;; \
	esac; \
	session() { \
		level=$$1; mode=$$2; corner=$$3; session=$$(name $$level $$mode $$corner); \
		tile_spef=; if [ -n "$(XTALK_TILE_SPEF_DIR)" ]; then tile_spef=$(XTALK_TILE_SPEF_DIR)/$$corner.spef; fi; \
		top_spef=; if [ -n "$(XTALK_TOP_SPEF_DIR)" ]; then top_spef=$(XTALK_TOP_SPEF_DIR)/$$corner.spef; fi; \
		case $$level in \
			irc_tile) db=$(XTALK_TILE_DIR)/final.odb; spef=$$tile_spef; tile_spef=;; \
			*) db=$(XTALK_TOP_DIR)/final.odb; spef=$$top_spef; [ $$level = flat ] || tile_spef=;; \
		esac; \
		XT_LEVEL=$$level XT_MODE=$$mode XT_CORNER=$$corner XT_DB=$$db XT_TILE_DB=$(XTALK_TILE_DIR)/final.odb \
			XT_TILE_VIEWS=$(XTALK_TILE_VIEWS) XT_NETS_DIR=$(XTALK_NETS) XT_SPEF=$$spef XT_TILE_SPEF=$$tile_spef \
			XT_THREADS=$(MEASURE_THREADS) XT_OUT=$(XTALK_OUT)/$$session \
			$(MEASURE_PNR) -exit scripts/measure/xtalk.tcl > $(XTALK_OUT)/$$session.log 2>&1; \
		echo $$? > $(XTALK_OUT)/$$session.rc; \
		grep -E "^FIGURE ($(XTALK_SHOWN)) " $(XTALK_OUT)/$$session.log; \
		grep -E "^xtalk: .*(FAIL|misses)" $(XTALK_OUT)/$$session.log; \
	}; \
	for level in $(XTALK_LEVELS); do \
		( for mode in $(XTALK_MODES); do for corner in $(XTALK_CORNERS); do session $$level $$mode $$corner; done; done ) \
			> $(XTALK_OUT)/$$level.out 2>&1 & \
		if [ "$(XTALK_SIDE_BY_SIDE)" != 1 ]; then wait; fi; \
	done; wait; \
	for level in $(XTALK_LEVELS); do cat $(XTALK_OUT)/$$level.out; done; \
	count=0; while read level mode corner session; do \
		count=$$((count + 1)); log=$(XTALK_OUT)/$$session.log; \
		if [ ! -f $$log ] || [ ! -f $(XTALK_OUT)/$$session.rc ]; then \
			echo "measure-xtalk: $$level $$mode $$corner did not run ($$log)"; status=1; \
		elif ! grep -q "^xtalk: done" $$log; then \
			echo "measure-xtalk: $$level $$mode $$corner did not finish ($$log)"; status=1; \
		elif [ "$$(cat $(XTALK_OUT)/$$session.rc)" != 0 ]; then status=1; fi; \
	done < $(XTALK_OUT)/sessions.txt; \
	if [ $$count -eq 0 ]; then echo "measure-xtalk: no session listed ($(XTALK_OUT)/sessions.txt)"; status=1; fi; \
	echo "measure-xtalk: $$count sessions, wall time $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The crosstalk sessions refuse a faulty input: a tile layout with the
# routed wires of one loaded net taken out (a wiring fault), a tile SPEF
# without one net that joins a driver to a load, a SPEF that does not exist
# and a top without its tile views; flat sessions whose netlist folder has
# no tile SPEF, whose tile SPEF file does not exist, that get a top SPEF
# file without a tile SPEF file, whose tile netlist was exported from
# another layout, and whose tile SPEF lacks one net that joins a driver to
# a load.  Each must end without "xtalk: done" and name its fault.  Then
# make measure-xtalk must fail on a session that cannot run (a tile folder
# without final.odb), and xtalk_tables.py on the output that lacks its
# figures.
XTALK_FAILS := $(XTALK_OUT)_fails
XTALK_FAILS_SPEF ?= $(MEASURE_BUILD)/signoff/irc_tile/parasitics/SS.spef
measure-xtalk-fails:
	@rm -rf $(XTALK_FAILS)
	@mkdir -p $(XTALK_FAILS)
	@status=0; \
	refused() { if [ $$1 -ne 0 ] && ! grep -q "^xtalk: done" $$2 && grep -qE "$$3" $$2; then \
		echo "measure-xtalk-fails: $$4: refused, as it must ($$(grep -m1 -E "$$3" $$2 | cut -c1-160))"; \
		else echo "measure-xtalk-fails: $$4: not refused for its fault ($$3 not in $$2)"; status=1; fi; }; \
	XT_DB=$(XTALK_TILE_DIR)/final.odb XT_BAD=$(XTALK_FAILS)/tile_unwired.odb \
		$(MEASURE_PNR) -exit scripts/measure/xtalk_bad_db.tcl > $(XTALK_FAILS)/bad_db.log 2>&1 \
		|| { echo "measure-xtalk-fails: the faulty database was not written ($(XTALK_FAILS)/bad_db.log)"; status=1; }; \
	grep "^xtalk_bad_db:" $(XTALK_FAILS)/bad_db.log; \
	XT_LEVEL=irc_tile XT_CORNER=SS XT_DB=$(XTALK_FAILS)/tile_unwired.odb XT_THREADS=$(MEASURE_THREADS) \
		XT_OUT=$(XTALK_FAILS)/unwired $(MEASURE_PNR) -exit scripts/measure/xtalk.tcl > $(XTALK_FAILS)/unwired.log 2>&1; \
	refused $$? $(XTALK_FAILS)/unwired.log "FAIL: check_wiring finds [1-9]" "a tile with a loaded net left unwired"; \
	$(MEASURE_PYTHON) scripts/measure/bad_inputs.py spef $(XTALK_FAILS_SPEF) $(XTALK_FAILS)/SS.spef || status=1; \
	XT_LEVEL=irc_tile XT_CORNER=SS XT_DB=$(XTALK_TILE_DIR)/final.odb XT_SPEF=$(XTALK_FAILS)/SS.spef XT_THREADS=$(MEASURE_THREADS) \
		XT_OUT=$(XTALK_FAILS)/short_spef $(MEASURE_PNR) -exit scripts/measure/xtalk.tcl > $(XTALK_FAILS)/short_spef.log 2>&1; \
	refused $$? $(XTALK_FAILS)/short_spef.log "FAIL: [0-9]+ drivers without parasitics on nets with loads" "a SPEF without one loaded net"; \
	XT_LEVEL=irc_tile XT_CORNER=SS XT_DB=$(XTALK_TILE_DIR)/final.odb XT_SPEF=$(XTALK_FAILS)/none/SS.spef XT_THREADS=$(MEASURE_THREADS) \
		XT_OUT=$(XTALK_FAILS)/spef $(MEASURE_PNR) -exit scripts/measure/xtalk.tcl > $(XTALK_FAILS)/spef.log 2>&1; \
	refused $$? $(XTALK_FAILS)/spef.log "FAIL: missing or unreadable: .*SS.spef" "a SPEF that does not exist"; \
	XT_LEVEL=irc_top XT_CORNER=SS XT_DB=$(XTALK_TOP_DIR)/final.odb XT_TILE_VIEWS=$(XTALK_FAILS)/no_views XT_THREADS=$(MEASURE_THREADS) \
		XT_OUT=$(XTALK_FAILS)/views $(MEASURE_PNR) -exit scripts/measure/xtalk.tcl > $(XTALK_FAILS)/views.log 2>&1; \
	refused $$? $(XTALK_FAILS)/views.log "FAIL: missing or unreadable: .*irc_tile.lef" "a top without its tile views"; \
	$(XTALK_EXPORT) > $(XTALK_FAILS)/nets.log 2>&1 \
		|| { echo "measure-xtalk-fails: the flat netlists were not exported ($(XTALK_FAILS)/nets.log)"; status=1; }; \
	for folder in no_tile_spef short_tile_spef; do \
		mkdir -p $(XTALK_FAILS)/$$folder; \
		for file in $(XTALK_NETS)/irc_top.* $(XTALK_NETS)/irc_tile.v $(XTALK_NETS)/irc_tile.source; do \
			ln -s $$(readlink -f $$file) $(XTALK_FAILS)/$$folder/; \
		done; \
	done; \
	flat() { XT_LEVEL=flat XT_MODE=func XT_CORNER=SS XT_DB=$(XTALK_TOP_DIR)/final.odb XT_THREADS=$(MEASURE_THREADS) \
		XT_OUT=$(XTALK_FAILS)/$$1 $(MEASURE_PNR) -exit scripts/measure/xtalk.tcl > $(XTALK_FAILS)/$$1.log 2>&1; }; \
	XT_TILE_DB=$(XTALK_TILE_DIR)/final.odb XT_NETS_DIR=$(XTALK_FAILS)/no_tile_spef flat flat_no_tile_spef; \
	refused $$? $(XTALK_FAILS)/flat_no_tile_spef.log "FAIL: missing or unreadable: .*irc_tile.spef" \
		"a flat session whose netlist folder has no tile SPEF"; \
	XT_TILE_DB=$(XTALK_TILE_DIR)/final.odb XT_NETS_DIR=$(XTALK_NETS) XT_SPEF=$(XTALK_NETS)/irc_top.spef \
		XT_TILE_SPEF=$(XTALK_FAILS)/none/SS.spef flat flat_tile_spef; \
	refused $$? $(XTALK_FAILS)/flat_tile_spef.log "FAIL: missing or unreadable: .*none/SS.spef" \
		"a flat session whose tile SPEF does not exist"; \
	XT_TILE_DB=$(XTALK_TILE_DIR)/final.odb XT_NETS_DIR=$(XTALK_NETS) XT_SPEF=$(XTALK_NETS)/irc_top.spef flat flat_top_spef; \
	refused $$? $(XTALK_FAILS)/flat_top_spef.log "FAIL: a flat session takes SPEF files of both levels or of neither" \
		"a flat session with a top SPEF and no tile SPEF"; \
	XT_TILE_DB=$(XTALK_FAILS)/tile_unwired.odb XT_NETS_DIR=$(XTALK_NETS) flat flat_other_tile; \
	refused $$? $(XTALK_FAILS)/flat_other_tile.log "FAIL: .*irc_tile.v was exported from .*, not from .*tile_unwired.odb" \
		"a flat session whose tile netlist comes from another layout"; \
	$(MEASURE_PYTHON) scripts/measure/bad_inputs.py spef $(XTALK_NETS)/irc_tile.spef $(XTALK_FAILS)/short_tile_spef/irc_tile.spef \
		|| status=1; \
	XT_TILE_DB=$(XTALK_TILE_DIR)/final.odb XT_NETS_DIR=$(XTALK_FAILS)/short_tile_spef flat flat_short_tile_spef; \
	refused $$? $(XTALK_FAILS)/flat_short_tile_spef.log "FAIL: [0-9]+ drivers without parasitics on nets with loads" \
		"a flat session whose tile SPEF lacks one loaded net"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure-xtalk XTALK_LEVELS=irc_tile XTALK_MODES=func \
		XTALK_CORNERS=SS XTALK_TILE_DIR=$(XTALK_FAILS)/no_layout XTALK_OUT=$(XTALK_FAILS)/no_layout_out \
		> $(XTALK_FAILS)/no_layout.txt 2>&1; \
	refused $$? $(XTALK_FAILS)/no_layout.txt "measure-xtalk: irc_tile func SS did not finish" \
		"make measure-xtalk with a session that cannot run"; \
	$(MEASURE_PYTHON) scripts/measure/xtalk_tables.py $(XTALK_FAILS)/no_layout_out > $(XTALK_FAILS)/no_layout_tables.txt 2>&1; \
	refused $$? $(XTALK_FAILS)/no_layout_tables.txt "xtalk_tables: .*irc_tile_SS/summary.txt is missing" \
		"the tables of an output without a session's figures"; \
	exit $$status
