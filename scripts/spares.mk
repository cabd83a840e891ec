# Spare cells of both levels (doc/plan.rst, "Spare cells"): make spare-cells
# reports them by level, group, type and place from the final layouts, and
# fails if any is missing, moved, resized, not kept or not tied, or if their
# count differs from the plan's; spare-cells-fails shows the check refusing a
# layout with one spare removed and one with a spare moved.  Included by the
# Makefile after flow/flow.mk, whose folders it reads.

SPARE_OUT ?= $(BUILD)/spares
SPARE_TILE_DIR ?= $(TILE_PNR)
SPARE_TOP_DIR ?= $(TOP_PNR)
SPARE_TILE_VIEWS ?= $(SPARE_TILE_DIR)/views
# The plan: 49 groups of 14 cells in the tile; in the top 54 groups of 14 over
# the strip and 8 of 13 (no flip-flop) along the clock row
SPARE_PLAN_TILE := 686
SPARE_PLAN_TOP := 860

spare_check = SPARE_LEVEL=$(1) SPARE_DB=$(2)/final.odb SPARE_LIST=$(2)/spares.txt SPARE_PLAN=$(3) \
	SPARE_TILE_VIEWS=$(SPARE_TILE_VIEWS) SPARE_REPORT=$(SPARE_OUT)/$(1)$(4).txt $(5) \
	$(PNR) -exit scripts/spare_cells.tcl > $(SPARE_OUT)/$(1)$(4).log 2>&1

.PHONY: spare-cells spare-cells-fails
spare-cells:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	$(call spare_check,irc_tile,$(SPARE_TILE_DIR),$(SPARE_PLAN_TILE)) || status=1; \
	grep "^spare_cells" $(SPARE_OUT)/irc_tile.log || { echo "spare_cells: FAIL: irc_tile: no result (log $(SPARE_OUT)/irc_tile.log)"; status=1; }; \
	$(call spare_check,irc_top,$(SPARE_TOP_DIR),$(SPARE_PLAN_TOP)) || status=1; \
	grep "^spare_cells" $(SPARE_OUT)/irc_top.log || { echo "spare_cells: FAIL: irc_top: no result (log $(SPARE_OUT)/irc_top.log)"; status=1; }; \
	exit $$status

# Each broken copy must fail; a pass of either fails this target
spare-cells-fails:
	@mkdir -p $(SPARE_OUT)
	@status=0; \
	for case in remove:missing move:moved; do \
		break=$${case%%:*}; word=$${case#*:}; \
		if $(call spare_check,irc_tile,$(SPARE_TILE_DIR),$(SPARE_PLAN_TILE),_$$break,SPARE_BREAK=$$break); then \
			echo "spare-cells-fails: FAIL: the tile with one spare $${break}d passed"; status=1; \
		elif grep -q "^spare_cells: FAIL: irc_tile: .* $$word" $(SPARE_OUT)/irc_tile_$$break.log; then \
			grep -m 1 "^spare_cells: FAIL: irc_tile: .* $$word" $(SPARE_OUT)/irc_tile_$$break.log; \
			echo "spare-cells-fails: the tile with one spare $${break}d: refused, as it must"; \
		else \
			echo "spare-cells-fails: FAIL: the tile with one spare $${break}d failed, but not as $$word (log $(SPARE_OUT)/irc_tile_$$break.log)"; status=1; \
		fi; \
	done; \
	exit $$status
