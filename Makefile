# Mossback-IRC build

include tools/tools.mk

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD := build
STAMPS := $(BUILD)/stamps
STAMP := $(PYTHON) scripts/stamp.py

.DEFAULT_GOAL := synth
.PHONY: FORCE

# Content stamps
# A stamp is rewritten only when the content of its inputs changes, so the steps
# behind it follow content, not file dates. The stamp rules always run.
FORCE:

# A prerequisite $(call content,NAME,FILES) changes only with the content of FILES;
# included rules use it in place of the files themselves.
content = $(STAMPS)/$(1)$(eval $(STAMPS)/$(1): FORCE ; @$(STAMP) $$@ $(2))

# model and cases
.PHONY: model cases
model:
	$(PYTHON) model/check_convergence.py
	@for test in $(wildcard model/test_*.py); do echo "model: $$test"; $(PYTHON) $$test || exit 1; done

cases:
	$(PYTHON) model/gen_cases.py

# RTL benches
.PHONY: bench bench-tile bench-top
bench: bench-tile bench-top
bench-tile:
	$(SIGNOFF) run signoff/irc_tile.toml --only design,bench
bench-top:
	$(SIGNOFF) run signoff/irc_top.toml --only design,bench

# Synthesis
SYNTH_DIR := $(BUILD)/synth
TILE_SYNTH := $(SYNTH_DIR)/irc_tile
TILE_N4_SYNTH := $(SYNTH_DIR)/irc_tile_n4
TOP_SYNTH := $(SYNTH_DIR)/irc_top

# publish an output of a run only where its content differs
publish = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: synth synth-tile synth-tile-n4 synth-top synth-counts
synth: synth-tile synth-top
synth-tile: $(TILE_SYNTH)/irc_tile.v
synth-tile-n4: $(TILE_N4_SYNTH)/irc_tile.v
synth-top: $(TOP_SYNTH)/irc_top.v

$(STAMPS)/synth-tile: FORCE
	@$(STAMP) $@ --design designs/irc_tile.json --list $(TILE_SYNTH)/files.f \
		constraints/irc_tile_func.sdc $(SYNTH_SCRIPTS)

$(TILE_SYNTH)/run/irc_tile.v: $(STAMPS)/synth-tile
	$(call synth_level,irc_tile,$(TILE_SYNTH),constraints/irc_tile_func.sdc,$(TILE_SYNTH)/files.f,$(SYNTH_TILE_OPTIONS))

$(TILE_SYNTH)/irc_tile.v: $(TILE_SYNTH)/run/irc_tile.v
	@$(call publish,$<,$@)

# Four engines per block processor, from a copy of the package in the build folder
$(TILE_N4_SYNTH)/irc_pkg.sv: FORCE
	@mkdir -p $(@D)
	@sed 's/localparam int N_ENG = [0-9]*;/localparam int N_ENG = 4;/' rtl/irc_pkg.sv > $@.new
	@grep -q "N_ENG = 4;" $@.new
	@$(call publish,$@.new,$@)

$(STAMPS)/synth-tile-n4: $(TILE_N4_SYNTH)/irc_pkg.sv FORCE
	@$(STAMP) $@ --design designs/irc_tile.json --list $(TILE_N4_SYNTH)/files.f \
		--replace rtl/irc_pkg.sv=$(TILE_N4_SYNTH)/irc_pkg.sv constraints/irc_tile_func.sdc $(SYNTH_SCRIPTS)

$(TILE_N4_SYNTH)/run/irc_tile.v: $(STAMPS)/synth-tile-n4
	$(call synth_level,irc_tile,$(TILE_N4_SYNTH),constraints/irc_tile_func.sdc,$(TILE_N4_SYNTH)/files.f,$(SYNTH_TILE_OPTIONS))

$(TILE_N4_SYNTH)/irc_tile.v: $(TILE_N4_SYNTH)/run/irc_tile.v
	@$(call publish,$<,$@)

# The top times its paths to and from the tiles by the tile's slow view where
# TILE_VIEW_LIB names one, and by a black box's guesses otherwise.
TILE_VIEW_LIB ?=

$(STAMPS)/synth-top: FORCE
	@$(STAMP) $@ --design designs/irc_top.json --list $(TOP_SYNTH)/files.f \
		constraints/irc_top_func.sdc $(SYNTH_SCRIPTS) $(TILE_VIEW_LIB)

$(TOP_SYNTH)/run/irc_top.v: $(STAMPS)/synth-top
	$(call synth_level,irc_top,$(TOP_SYNTH),constraints/irc_top_func.sdc,$(TOP_SYNTH)/files.f,$(SYNTH_TOP_OPTIONS))

$(TOP_SYNTH)/irc_top.v: $(TOP_SYNTH)/run/irc_top.v
	@$(call publish,$<,$@)

# cells, area and slack of both engine counts, and the tile side at 58% utilization
synth-counts: $(TILE_SYNTH)/irc_tile.v $(TILE_N4_SYNTH)/irc_tile.v
	@for dir in $(TILE_SYNTH) $(TILE_N4_SYNTH); do \
		awk -v dir=$$dir '/^cells /{c=$$2} /^area /{a=$$2} /^worst slack /{s=$$3} \
			END {printf "%s: %d cells, area %.1f um2, worst slack %.1f ps, side at 58%% %.1f um\n", dir, c, a, s, sqrt(a / 0.58)}' \
			$$dir/run/results.txt; \
	done

# SLVT share
.PHONY: slvt slvt-fails
slvt: $(TILE_SYNTH)/irc_tile.v
	$(PYTHON) scripts/slvt_share.py $(TILE_SYNTH)/irc_tile.v
	@if [ -f $(TOP_SYNTH)/irc_top.v ]; then $(PYTHON) scripts/slvt_share.py $(TOP_SYNTH)/irc_top.v; fi

# The check must refuse a netlist whose cells are all SLVT.
slvt-fails: $(TILE_SYNTH)/irc_tile.v
	@mkdir -p $(BUILD)/slvt
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(TILE_SYNTH)/irc_tile.v > $(BUILD)/slvt/all_slvt.v
	@if $(PYTHON) scripts/slvt_share.py $(BUILD)/slvt/all_slvt.v; then \
		echo "slvt-fails: the check passed an all-SLVT netlist"; exit 1; \
	else echo "slvt-fails: the check refused the all-SLVT netlist, as it must"; fi

# Physical flow
-include flow/flow.mk

# Own checks: scan flush, four-state and random-start runs, measurements
include tests/tests.mk
include scripts/measure/measure.mk
include tests/mutants/mutants.mk

# Late metal-only fixes (ECO): the patched copy of the frozen tree, the spare search, the ECO's sign-off
include eco/eco.mk

CI_FLOW_STAGE ?= scan_stitch
TILE_PNR := $(BUILD)/pnr/irc_tile
TOP_PNR := $(BUILD)/pnr/irc_top
.PHONY: floorplan place
floorplan: $(TILE_PNR)/floorplan.odb
place: $(TILE_PNR)/$(CI_FLOW_STAGE).odb

# Equivalence of the flow's last netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv
.PHONY: equiv equiv-synth
$(EQUIV_DIR)/irc_tile/$(CI_FLOW_STAGE).v: $(TILE_PNR)/$(CI_FLOW_STAGE).odb
	@mkdir -p $(@D)
	$(call db_netlist,$<,$@)

equiv: $(EQUIV_DIR)/irc_tile/$(CI_FLOW_STAGE).v $(TILE_SYNTH)/irc_tile.v
	$(call equiv_level,irc_tile,$(EQUIV_DIR)/irc_tile/$(CI_FLOW_STAGE).v,$(TILE_SYNTH)/files.f,$(TILE_SYNTH)/run/stages,$(EQUIV_DIR)/irc_tile/layout,-scan $(EQUIV_TILE_OPTIONS))

equiv-synth: $(TILE_SYNTH)/irc_tile.v
	$(call equiv_level,irc_tile,$(TILE_SYNTH)/irc_tile.v,$(TILE_SYNTH)/files.f,$(TILE_SYNTH)/run/stages,$(EQUIV_DIR)/irc_tile/synth,$(EQUIV_TILE_OPTIONS))

# SLVT share of the placed tile, after the flow's repairs
.PHONY: slvt-placed
slvt-placed: $(EQUIV_DIR)/irc_tile/$(CI_FLOW_STAGE).v
	$(PYTHON) scripts/slvt_share.py $<

# Early sign-off of the constraints, on the placed tile and the synthesized top
.PHONY: early early-tile early-top
early: early-tile early-top
early-tile: $(TILE_PNR)/$(CI_FLOW_STAGE).odb
	$(SIGNOFF) run signoff/irc_tile.toml --early $(TILE_PNR)/$(CI_FLOW_STAGE).def
early-top: $(TOP_SYNTH)/irc_top.v
	$(SIGNOFF) run signoff/irc_top.toml --early $(TOP_SYNTH)/irc_top.v

# runs/early_summary.txt: the result lines of both early runs, the lock
# compared at each level; the lines that name the run's log folder are left out
.PHONY: early-summary
early-summary:
	@mkdir -p $(BUILD)/early
	$(SIGNOFF) run signoff/irc_tile.toml --early $(TILE_PNR)/$(CI_FLOW_STAGE).def --out $(BUILD)/early/irc_tile \
		> $(BUILD)/early/irc_tile.log 2>&1 || true
	$(SIGNOFF) run signoff/irc_top.toml --early $(TOP_SYNTH)/irc_top.v --out $(BUILD)/early/irc_top \
		> $(BUILD)/early/irc_top.log 2>&1 || true
	@{ echo "Early sign-off (signoff run ... --early), constraints and taps before routing"; \
	  echo "Generated by make early-summary at commit $$(git rev-parse --short HEAD)."; echo; \
	  echo "irc_tile, on the placed and stitched tile ($(TILE_PNR)/$(CI_FLOW_STAGE).def):"; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' $(BUILD)/early/irc_tile.log; echo; \
	  echo "irc_top, on the synthesized top ($(TOP_SYNTH)/irc_top.v):"; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF) ' $(BUILD)/early/irc_top.log; } > runs/early_summary.txt
	@grep -q "^PASS  lock" $(BUILD)/early/irc_tile.log && grep -q "^PASS  lock" $(BUILD)/early/irc_top.log \
		|| { echo "early-summary: the lock was not compared and passed at both levels"; exit 1; }

# Constraints, macros and supplies of the placed tile, in both modes
.PHONY: placed-check
placed-check: $(TILE_PNR)/$(CI_FLOW_STAGE).odb
	@status=0; for mode in func shift; do \
		echo "placed-check: irc_tile, $$mode"; \
		CHECK_DB=$< CHECK_SDC=constraints/irc_tile_$$mode.sdc $(PNR) -exit scripts/placed_check.tcl \
			> $(TILE_PNR)/placed_check_$$mode.log 2>&1 || status=1; \
		grep "placed_check" $(TILE_PNR)/placed_check_$$mode.log; \
	done; exit $$status

# the same for the placed top, with the SRAMs' and the tile's views
.PHONY: placed-check-top
placed-check-top: $(TOP_PNR)/$(CI_FLOW_STAGE).odb
	@status=0; for mode in func shift; do \
		echo "placed-check: irc_top, $$mode"; \
		CHECK_DB=$< CHECK_SDC=constraints/irc_top_$$mode.sdc \
			CHECK_LIBS="$(SRAM_LIBS) $(TILE_PNR)/views/irc_tile_slow.lib" $(PNR) -exit scripts/placed_check.tcl \
			> $(TOP_PNR)/placed_check_$$mode.log 2>&1 || status=1; \
		grep "placed_check" $(TOP_PNR)/placed_check_$$mode.log; \
	done; exit $$status

# Floorplan and scan targets of the placed tile
.PHONY: floorplan-check
floorplan-check: $(TILE_PNR)/$(CI_FLOW_STAGE).odb
	PNR_LEVEL=irc_tile PNR_OUT=$(TILE_PNR) PNR_STAGE=$(CI_FLOW_STAGE) $(PNR) -exit scripts/floorplan_check.tcl

# Continuous integration
.PHONY: ci ci-signoff-tile ci-signoff-top
ci-signoff-tile:
	$(SIGNOFF) run signoff/irc_tile.toml --only lock,design,bench,coverage,mutants
ci-signoff-top:
	$(SIGNOFF) run signoff/irc_top.toml --only lock,design,bench,coverage,mutants

# Scan input proof behind the top's functional-mode false path, on the placed tile,
# and its refusal of a tile whose first scan flop is taken off scan_en
.PHONY: scan-proof scan-proof-fails
scan-proof: $(TILE_PNR)/$(CI_FLOW_STAGE).odb
	$(PYTHON) scripts/scan_in_proof.py $(TILE_PNR)/$(CI_FLOW_STAGE).def
scan-proof-fails: $(TILE_PNR)/$(CI_FLOW_STAGE).odb
	@if $(PYTHON) scripts/scan_in_proof.py $(TILE_PNR)/$(CI_FLOW_STAGE).def --break; then \
		echo "scan-proof-fails: the proof passed a broken tile"; exit 1; \
	else echo "scan-proof-fails: the proof refused the broken tile, as it must"; fi

# Paths in committed text: no tracked file names a cache, scratch or home folder of
# the build machine (scripts/paths_check.py says what it matches and why tool
# installations are not matched); paths-check-fails shows it refusing a scratch file.
.PHONY: paths-check paths-check-fails
paths-check:
	$(PYTHON) scripts/paths_check.py
paths-check-fails:
	$(PYTHON) scripts/paths_check.py --fails $(BUILD)/paths_check
	@if $(PYTHON) scripts/paths_check.py $(BUILD)/paths_check/bad.txt > /dev/null; then \
		echo "paths-check-fails: the check passed $(BUILD)/paths_check/bad.txt"; exit 1; \
	else echo "paths-check-fails: the check refused $(BUILD)/paths_check/bad.txt, as it must"; fi

ci: ci-signoff-tile ci-signoff-top synth slvt slvt-fails place placed-check slvt-placed equiv early floorplan-check \
	scan-proof scan-proof-fails xprop xprop-fails reset-random mutants mutants-fails mutants-proof mutants-proof-fails \
	paths-check paths-check-fails

# Sign-off of the layouts, tile first, since the top reads its views; the SLVT share
# is measured again on the final netlists that sign-off writes
.PHONY: signoff signoff-tile signoff-top
signoff: signoff-tile signoff-top
# SIGNOFF_RUN_ARGS=--record writes the run's figures to runs/signoff.csv, as a
# release run does; without it the record check compares them with that file.
SIGNOFF_RUN_ARGS ?=
signoff-tile: synth pnr
	$(SIGNOFF) run signoff/irc_tile.toml $(SIGNOFF_RUN_ARGS)
	$(PYTHON) scripts/slvt_share.py $(BUILD)/signoff/irc_tile/layout/final.v
signoff-top: signoff-tile
	$(SIGNOFF) run signoff/irc_top.toml $(SIGNOFF_RUN_ARGS)
	$(PYTHON) scripts/slvt_share.py $(BUILD)/signoff/irc_top/layout/final.v
	$(MAKE) -k own-checks

# The project's own checks on the final layouts
.PHONY: own-checks
own-checks: scan-proof scan-flush scan-flush-fails xprop xprop-fails reset-random mutants mutants-fails \
	mutants-proof mutants-proof-fails measure measure-fails spare-cells spare-cells-fails measure-xtalk-release \
	measure-xtalk-fails drop-layers drop-layers-fails

# Timing with the layout tool's crosstalk terms (runs/r_xtalk.rst) on both
# parasitic sources: the layout tool's extraction and sign-off's SPEF files.
# Fails on any miss at either level, and on a session that does not finish.
.PHONY: measure-xtalk-release
measure-xtalk-release:
	@status=0; \
	$(MAKE) measure-xtalk XTALK_OUT=$(BUILD)/measure/xtalk_extract || status=1; \
	$(MAKE) measure-xtalk XTALK_OUT=$(BUILD)/measure/xtalk_spef \
		XTALK_TILE_SPEF_DIR=$(BUILD)/signoff/irc_tile/parasitics \
		XTALK_TOP_SPEF_DIR=$(BUILD)/signoff/irc_top/parasitics || status=1; \
	exit $$status

# Routed length per layer of the top's control, reset and scan drops to the
# tiles, with each net's rule; refuses a layout without such nets or with
# one of them unrouted
DROP_FAILS := $(BUILD)/measure/drop_layers_fails
.PHONY: drop-layers drop-layers-fails
drop-layers:
	@mkdir -p $(BUILD)/measure
	$(PYTHON) scripts/measure/drop_layers.py $(BUILD)/pnr/irc_top/final.def --tsv $(BUILD)/measure/drop_layers.tsv
drop-layers-fails:
	@mkdir -p $(DROP_FAILS)
	@printf 'VERSION 5.8 ;\nDESIGN irc_top ;\nUNITS DISTANCE MICRONS 1000 ;\nNETS 0 ;\nEND NETS\nEND DESIGN\n' > $(DROP_FAILS)/no_drops.def
	@printf 'VERSION 5.8 ;\nDESIGN irc_top ;\nUNITS DISTANCE MICRONS 1000 ;\nNETS 1 ;\n    - d ( u_tile_r3c0 ctl_step ) ( r A ) + USE SIGNAL ;\nEND NETS\nEND DESIGN\n' > $(DROP_FAILS)/unrouted.def
	@status=0; for case in no_drops unrouted; do \
		if $(PYTHON) scripts/measure/drop_layers.py $(DROP_FAILS)/$$case.def > $(DROP_FAILS)/$$case.log 2>&1; then \
			echo "drop-layers-fails: $$case: not refused"; status=1; \
		else echo "drop-layers-fails: $$case: refused, as it must ($$(head -1 $(DROP_FAILS)/$$case.log))"; fi; \
	done; exit $$status

include scripts/handoff.mk
include scripts/spares.mk
