# Measurements that sign-off does not make: flat timing and clock insertion,
# utilization, SLVT share, power ratios and the angle broadcast.  Each target
# prints its figures with their limits and fails when one is over.

MEASURE_BUILD ?= build
MEASURE_DIR := $(MEASURE_BUILD)/measure
MEASURE_NETS := $(MEASURE_DIR)/nets
MEASURE_THREADS ?= 4
MEASURE_MODES ?= func shift
MEASURE_CORNERS ?= SS TT FF
MEASURE_TILE_VIEWS ?= $(MEASURE_BUILD)/pnr/irc_tile/views
# Databases to export; empty takes sign-off's final netlists, else the flow's latest stage
MEASURE_TILE_DB ?=
MEASURE_TOP_DB ?=
MEASURE_PYTHON ?= python3
MEASURE_PNR ?= laypnr

.PHONY: measure measure-nets measure-timing measure-utilization measure-slvt measure-broadcast \
	measure-power measure-power-sim measure-fails

# Every measurement, each run even when an earlier one fails
measure:
	@status=0; for target in measure-timing measure-utilization measure-slvt measure-broadcast measure-power; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# Netlists and parasitics of both levels
measure-nets:
	@MEASURE_TILE_VIEWS=$(MEASURE_TILE_VIEWS) scripts/measure/export.sh irc_tile $(MEASURE_NETS) $(MEASURE_TILE_DB)
	@MEASURE_TILE_VIEWS=$(MEASURE_TILE_VIEWS) scripts/measure/export.sh irc_top $(MEASURE_NETS) $(MEASURE_TOP_DB)

# Flat timing, clock insertion, skew and clock slew in every mode and corner,
# and the top's own timing with the tile's Liberty views beside it
measure-timing: measure-nets
	@status=0; for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
		MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_THREADS=$(MEASURE_THREADS) MEASURE_NETS=$(MEASURE_NETS) \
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
	$(MEASURE_PYTHON) scripts/measure/timing_table.py $(MEASURE_DIR)/timing || status=1; \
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

# Angle broadcast: the tile bench's figure and the registers counted in the
# synthesized netlists and in the layout netlists
MEASURE_TILE_SYNTH ?= $(MEASURE_BUILD)/synth/irc_tile/irc_tile.v
MEASURE_TOP_SYNTH ?= $(MEASURE_BUILD)/synth/irc_top/irc_top.v
MEASURE_CHAIN_LOG ?= $(MEASURE_BUILD)/signoff/irc_tile/bench/run.test=chain.log
measure-broadcast: measure-nets
	@status=0; \
	if [ -f "$(MEASURE_CHAIN_LOG)" ]; then \
		cycles=$$(sed -n 's/^FIGURE broadcast_cycles //p' "$(MEASURE_CHAIN_LOG)"); \
		if [ -n "$$cycles" ] && [ "$$cycles" -le 4 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
		echo "FIGURE broadcast_cycles $${cycles:-missing} cycles limit <= 4 $$verdict (tile bench, $(MEASURE_CHAIN_LOG))"; \
	else echo "broadcast: no tile bench log at $(MEASURE_CHAIN_LOG); run signoff's bench of irc_tile"; fi; \
	for pair in "$(MEASURE_TOP_SYNTH) $(MEASURE_TILE_SYNTH)" "$(MEASURE_NETS)/irc_top.v $(MEASURE_NETS)/irc_tile.v"; do \
		set -- $$pair; \
		out=$$($(MEASURE_PYTHON) scripts/measure/broadcast.py --top $$1 --tile $$2) || status=1; \
		echo "$$out" | grep -E "FIGURE|FAIL"; \
	done; \
	exit $$status
