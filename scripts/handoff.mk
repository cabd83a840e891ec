# Hand-off views of both levels, their read-back check, and the cell classes of
# the top layout.  Included by the Makefile, after tools/tools.mk, flow/flow.mk
# and scripts/measure/measure.mk, whose variables it reads.
#
# Every folder is a variable, so that a hand-off can be built from layouts kept
# in folders of their own (a run such as F12), e.g.
#   make handoff HANDOFF=build/handoff/f12 HANDOFF_DEPS= \
#     HANDOFF_TILE_DIR=build/pnr/irc_tile_t6 HANDOFF_TOP_DIR=build/pnr/irc_top_f12 \
#     HANDOFF_TOP_VIEWS=build/handoff/f12_views/views \
#     HANDOFF_POWER=build/measure/power_irc_top_final
#
# The standalone SDCs (make handoff-sdc, part of make handoff) are written from
# HANDOFF_TILE_SIGNOFF and HANDOFF_TOP_SIGNOFF (layout/final.v and
# parasitics/CORNER.spef of each level's sign-off folder), HANDOFF_TILE_VIEWS
# (the tile's LEF and Liberty, for the top) and constraints/, and name
# HANDOFF_TILE_DIR and HANDOFF_TOP_DIR as the layout folders, e.g. for the
# release layouts of a clone REL, from another checkout
#   make handoff-sdc HANDOFF_SDC_OUT=build/h_sdc/release \
#     HANDOFF_TILE_DIR=$REL/build/pnr/irc_tile HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
#     HANDOFF_TILE_SIGNOFF=$REL/build/signoff/irc_tile HANDOFF_TOP_SIGNOFF=$REL/build/signoff/irc_top
# In the release clone itself the defaults serve.

# Hand-off views of both levels
HANDOFF ?= $(BUILD)/handoff
# Targets that build the views first; empty for a hand-off from layouts already built
HANDOFF_DEPS ?= pnr-top-views
HANDOFF_TILE_DIR ?= $(TILE_PNR)
HANDOFF_TOP_DIR ?= $(TOP_PNR)
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE_DIR)/views
HANDOFF_TOP_VIEWS ?= $(HANDOFF_TOP_DIR)/views
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/irc_tile
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/irc_top
# Power of the idle, quarter-load and full-load runs (measure-power, runs/measure_power.rst)
HANDOFF_POWER ?= $(MEASURE_POWER_OUT)
HANDOFF_POWER_RUNS := idle quarter full
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# Python with the klayout module
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Files that the hand-off copies, each checked before anything is copied
handoff_tile_files = $(HANDOFF_TILE_DIR)/final.gds $(HANDOFF_TILE_VIEWS)/irc_tile.lef \
	$(foreach lib,slow typical fast,$(HANDOFF_TILE_VIEWS)/irc_tile_$(lib).lib) \
	$(HANDOFF_TILE_SIGNOFF)/layout/final.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_SIGNOFF)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),constraints/irc_tile_$(mode).sdc)
handoff_top_files = $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_TOP_VIEWS)/irc_top.lef \
	$(foreach lib,slow typical fast,$(HANDOFF_TOP_VIEWS)/irc_top_$(lib).lib) \
	$(HANDOFF_TOP_SIGNOFF)/layout/final.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),constraints/irc_top_$(mode).sdc)
# Power reports of one run: RUN/power.txt (one window), or RUN/WINDOW/power.txt
# for each window of the run; each with power.json and annotation.txt beside it.
# handoff_power_windows RUN prints the window folders, "." for the first form.
define handoff_power_windows
windows() { if [ -s $(HANDOFF_POWER)/$$1/power.txt ]; then echo .; \
	else for report in $(HANDOFF_POWER)/$$1/*/power.txt; do [ -s $$report ] && basename $$(dirname $$report); done; fi; }
endef

.PHONY: handoff handoff-top-views handoff-check handoff-check-fails handoff-pins cell-classes cell-classes-fails cell-hold-paths \
	handoff-sdc handoff-sdc-check handoff-sdc-check-fails

handoff: $(HANDOFF_DEPS)
	@missing=0; for file in $(handoff_tile_files) $(handoff_top_files); do \
		if [ ! -s $$file ]; then echo "handoff: missing or empty: $$file"; missing=1; fi; \
	done; \
	$(handoff_power_windows); \
	for run in $(HANDOFF_POWER_RUNS); do \
		found=$$(windows $$run); \
		if [ -z "$$found" ]; then echo "handoff: power report missing: no $(HANDOFF_POWER)/$$run/power.txt nor $(HANDOFF_POWER)/$$run/*/power.txt (run make measure-power for this layout, runs/measure_power.rst)"; missing=1; fi; \
		for window in $$found; do for file in power.json annotation.txt; do \
			if [ ! -s $(HANDOFF_POWER)/$$run/$$window/$$file ]; then echo "handoff: power report missing: $(HANDOFF_POWER)/$$run/$$window/$$file"; missing=1; fi; \
		done; done; \
		if [ ! -s $(HANDOFF_POWER)/$$run/run.txt ]; then echo "handoff: power report missing: $(HANDOFF_POWER)/$$run/run.txt"; missing=1; fi; \
	done; \
	for file in $(HANDOFF_POWER)/nets/irc_top.source $(HANDOFF_POWER)/nets/irc_tile.source; do \
		if [ ! -s $$file ]; then echo "handoff: power report missing: $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL: files missing, nothing copied"; exit 1; fi
	rm -rf $(HANDOFF)/irc_tile $(HANDOFF)/irc_top $(HANDOFF)/SHA256SUMS $(HANDOFF)/SOURCES
	@mkdir -p $(HANDOFF)/irc_tile $(HANDOFF)/irc_top
	cp $(HANDOFF_TILE_DIR)/final.gds $(HANDOFF_TILE_VIEWS)/irc_tile.lef $(HANDOFF_TILE_VIEWS)/irc_tile_*.lib $(HANDOFF)/irc_tile/
	cp $(HANDOFF_TILE_SIGNOFF)/layout/final.v $(HANDOFF_TILE_SIGNOFF)/parasitics/*.spef $(HANDOFF)/irc_tile/
	cp constraints/irc_tile_func.sdc constraints/irc_tile_shift.sdc $(HANDOFF)/irc_tile/
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_TOP_VIEWS)/irc_top.lef $(HANDOFF_TOP_VIEWS)/irc_top_*.lib $(HANDOFF)/irc_top/
	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/parasitics/*.spef $(HANDOFF)/irc_top/
	cp constraints/irc_top_func.sdc constraints/irc_top_shift.sdc $(HANDOFF)/irc_top/
	@$(handoff_power_windows); \
	for run in $(HANDOFF_POWER_RUNS); do \
		for window in $$(windows $$run); do \
			if [ $$window = . ]; then name=$$run; else name=$${run}_$$window; fi; \
			cp $(HANDOFF_POWER)/$$run/$$window/power.txt $(HANDOFF)/irc_top/power_$$name.txt && \
			cp $(HANDOFF_POWER)/$$run/$$window/power.json $(HANDOFF)/irc_top/power_$$name.json && \
			cp $(HANDOFF_POWER)/$$run/$$window/annotation.txt $(HANDOFF)/irc_top/power_$${name}_annotation.txt || exit 1; \
		done; \
		cp $(HANDOFF_POWER)/$$run/run.txt $(HANDOFF)/irc_top/power_$${run}_run.txt || exit 1; \
		if [ -s $(HANDOFF_POWER)/$$run/windows.txt ]; then cp $(HANDOFF_POWER)/$$run/windows.txt $(HANDOFF)/irc_top/power_$${run}_windows.txt; fi; \
	done; \
	cat $(HANDOFF_POWER)/nets/irc_top.source $(HANDOFF_POWER)/nets/irc_tile.source > $(HANDOFF)/irc_top/power_layouts.txt; \
	echo "handoff: power reports of $(HANDOFF_POWER) copied"
	@$(call handoff_sdc_write,$(HANDOFF)); \
	if [ $$sdc_status -ne 0 ]; then echo "handoff: FAIL: the standalone SDCs were not all written"; exit 1; fi
	@{ echo "# generated-by: scripts/handoff.mk (make handoff)"; \
		echo "tile_layout $(abspath $(HANDOFF_TILE_DIR))"; echo "tile_views $(abspath $(HANDOFF_TILE_VIEWS))"; \
		echo "tile_signoff $(abspath $(HANDOFF_TILE_SIGNOFF))"; \
		echo "top_layout $(abspath $(HANDOFF_TOP_DIR))"; echo "top_views $(abspath $(HANDOFF_TOP_VIEWS))"; \
		echo "top_signoff $(abspath $(HANDOFF_TOP_SIGNOFF))"; echo "power $(abspath $(HANDOFF_POWER))"; \
		echo "commit $$(git rev-parse --short HEAD)"; } > $(HANDOFF)/SOURCES
	cd $(HANDOFF) && find irc_tile irc_top SOURCES -type f | sort | xargs sha256sum > SHA256SUMS

# Abstract and timing views of a top layout kept in a folder of its own, by the
# flow's views script on a link to its final database, into HANDOFF_VIEWS_OUT/views
HANDOFF_VIEWS_OUT ?= $(BUILD)/handoff_views/$(notdir $(HANDOFF_TOP_DIR))
HANDOFF_THREADS ?= 4
handoff-top-views:
	@test -s $(HANDOFF_TOP_DIR)/final.odb || { echo "handoff-top-views: no $(HANDOFF_TOP_DIR)/final.odb"; exit 1; }
	@test -s $(HANDOFF_TILE_VIEWS)/irc_tile.lef || { echo "handoff-top-views: no $(HANDOFF_TILE_VIEWS)/irc_tile.lef"; exit 1; }
	@mkdir -p $(HANDOFF_VIEWS_OUT)/views
	ln -sfn $(abspath $(HANDOFF_TOP_DIR))/final.odb $(HANDOFF_VIEWS_OUT)/final.odb
	@for view in abstract SS TT FF; do \
		log=$(HANDOFF_VIEWS_OUT)/views/$$view.log; \
		echo "handoff-top-views: $$view"; \
		PNR_OUT=$(HANDOFF_VIEWS_OUT) PNR_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) PNR_SDC=constraints/irc_top_func.sdc \
			PNR_THREADS=$(HANDOFF_THREADS) PNR_VIEW=$$view $(PNR) -exit flow/top/views.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
	done

# Read-back of a hand-off: per level, one layout-tool session per corner and
# mode with LEF, Liberty, netlist, SPEF and SDC; then the GDS of each level
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_OUT ?= $(HANDOFF_CHECK_DIR)/check
HANDOFF_CHECK_LEVELS ?= irc_tile irc_top
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; \
	for level in $(HANDOFF_CHECK_LEVELS); do for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
		log=$(HANDOFF_CHECK_OUT)/$${level}_$${corner}_$${mode}.log; \
		HC_LEVEL=$$level HC_DIR=$(HANDOFF_CHECK_DIR)/$$level HC_TILE_DIR=$(HANDOFF_CHECK_DIR)/irc_tile \
			HC_CORNER=$$corner HC_MODE=$$mode HC_THREADS=$(HANDOFF_THREADS) HC_OUT=$(HANDOFF_CHECK_OUT) \
			timeout 1800 $(PNR) -exit scripts/handoff_check.tcl > $$log 2>&1; \
		result=$$?; \
		grep -E "^handoff_check" $$log || echo "handoff_check: $$level $$corner $$mode: no result, see $$log"; \
		if [ $$result -ne 0 ] || ! grep -q "^handoff_check: $$level $$corner $$mode: PASS" $$log; then \
			echo "handoff_check: $$level $$corner $$mode: FAIL (exit $$result, $$log)"; status=1; fi; \
	done; done; done; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(addprefix $(HANDOFF_CHECK_DIR)/,$(HANDOFF_CHECK_LEVELS)) \
		> $(HANDOFF_CHECK_OUT)/gds.log 2>&1 || status=1; \
	cat $(HANDOFF_CHECK_OUT)/gds.log; \
	if echo " $(HANDOFF_CHECK_LEVELS) " | grep -q " irc_top "; then for run in $(HANDOFF_POWER_RUNS); do \
		reports=$$(ls $(HANDOFF_CHECK_DIR)/irc_top/power_$$run.txt $(HANDOFF_CHECK_DIR)/irc_top/power_$${run}_*.txt 2>/dev/null \
			| grep -vE "_(annotation|run|windows)\.txt$$"); \
		if [ -z "$$reports" ]; then echo "handoff_check: power $$run: FAIL, no report in $(HANDOFF_CHECK_DIR)/irc_top"; status=1; fi; \
		for report in $$reports; do \
			annotation=$${report%.txt}_annotation.txt; \
			total=$$(awk '$$1 == "Total" && NF == 6 { print $$5 }' $$report 2>/dev/null); \
			left=$$(awk 'tolower($$0) ~ /unannotated/ { for (i = 1; i <= NF; i++) if ($$i ~ /^[0-9]+$$/) { print $$i; exit } }' $$annotation 2>/dev/null); \
			if [ -n "$$total" ] && [ "$$left" = "0" ]; then echo "handoff_check: power $$(basename $$report): total $$total W, every pin annotated: PASS"; \
			else echo "handoff_check: power $$(basename $$report): FAIL (Total row '$$total' in $$report, unannotated count '$$left' in $$annotation)"; status=1; fi; \
		done; \
	done; fi; \
	$(call handoff_sdc_check_run,$(HANDOFF_CHECK_DIR),$(HANDOFF_CHECK_OUT)/sdc,$(HANDOFF_CHECK_LEVELS),$(HANDOFF_MODES),$(HANDOFF_CORNERS)); \
	if [ $$sdc_status -ne 0 ]; then status=1; fi; \
	if [ -f $(HANDOFF_CHECK_DIR)/SHA256SUMS ]; then \
		(cd $(HANDOFF_CHECK_DIR) && sha256sum --quiet -c SHA256SUMS) > $(HANDOFF_CHECK_OUT)/sha256.log 2>&1 \
			&& echo "handoff_check: SHA256SUMS: PASS" \
			|| { echo "handoff_check: SHA256SUMS: FAIL"; cat $(HANDOFF_CHECK_OUT)/sha256.log; status=1; }; \
	else echo "handoff_check: SHA256SUMS: FAIL, missing in $(HANDOFF_CHECK_DIR)"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; else echo "handoff-check: PASS"; fi; \
	exit $$status

# Pin map of the top's LEF in a hand-off, by edge, layer and bus, and its supply pins
handoff-pins:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@HC_LEVEL=irc_top HC_DIR=$(HANDOFF_CHECK_DIR)/irc_top HC_MODE=pins $(PNR) -exit scripts/handoff_check.tcl \
		> $(HANDOFF_CHECK_OUT)/pins.log 2>&1; status=$$?; grep -v "generated-by" $(HANDOFF_CHECK_OUT)/pins.log; exit $$status

# The read-back must refuse a hand-off whose SPEF is cut short in a net or
# lacks nets, whose LEF is missing, and whose GDS has another top cell: each
# broken copy lives in HANDOFF_BROKEN, with links to the good files for the rest
HANDOFF_BROKEN ?= $(HANDOFF)_broken
handoff-check-fails:
	@test -d $(HANDOFF)/irc_tile -a -d $(HANDOFF)/irc_top || { echo "handoff-check-fails: no hand-off in $(HANDOFF)"; exit 1; }
	@status=0; \
	refused() { if [ $$1 -eq 0 ]; then echo "handoff-check-fails: $$2: passed a broken hand-off"; status=1; \
		elif ! grep -qE "$$4" $$3; then echo "handoff-check-fails: $$2: refused, but not for the fault made ($$3)"; status=1; \
		else echo "handoff-check-fails: $$2: refused, as it must"; fi; }; \
	broken() { rm -rf $(HANDOFF_BROKEN)/$$1; mkdir -p $(HANDOFF_BROKEN)/$$1/irc_tile; \
		for file in $(abspath $(HANDOFF))/irc_tile/*; do ln -s $$file $(HANDOFF_BROKEN)/$$1/irc_tile/; done; }; \
	broken spef; \
	rm $(HANDOFF_BROKEN)/spef/irc_tile/TT.spef; \
	head -c 50000000 $(HANDOFF)/irc_tile/TT.spef > $(HANDOFF_BROKEN)/spef/irc_tile/TT.spef; \
	HC_LEVEL=irc_tile HC_DIR=$(HANDOFF_BROKEN)/spef/irc_tile HC_CORNER=TT HC_MODE=func HC_THREADS=$(HANDOFF_THREADS) \
		timeout 1800 $(PNR) -exit scripts/handoff_check.tcl > $(HANDOFF_BROKEN)/spef.log 2>&1; \
	result=$$?; grep -E "^handoff_check" $(HANDOFF_BROKEN)/spef.log | tail -4; \
	refused $$result "tile SPEF cut to its first 50 MB" $(HANDOFF_BROKEN)/spef.log "FAIL: SPEF .*TT.spef"; \
	broken nets; \
	rm $(HANDOFF_BROKEN)/nets/irc_tile/TT.spef; \
	awk '/^\*D_NET/ { nets++ } nets <= 20000' $(HANDOFF)/irc_tile/TT.spef > $(HANDOFF_BROKEN)/nets/irc_tile/TT.spef; \
	HC_LEVEL=irc_tile HC_DIR=$(HANDOFF_BROKEN)/nets/irc_tile HC_CORNER=TT HC_MODE=func HC_THREADS=$(HANDOFF_THREADS) \
		timeout 1800 $(PNR) -exit scripts/handoff_check.tcl > $(HANDOFF_BROKEN)/nets.log 2>&1; \
	result=$$?; grep -E "^handoff_check" $(HANDOFF_BROKEN)/nets.log | tail -2; \
	refused $$result "tile SPEF with its nets after the 20,000th left out" $(HANDOFF_BROKEN)/nets.log "FAIL: [0-9]+ drivers without parasitics"; \
	broken lef; \
	rm $(HANDOFF_BROKEN)/lef/irc_tile/irc_tile.lef; \
	HC_LEVEL=irc_tile HC_DIR=$(HANDOFF_BROKEN)/lef/irc_tile HC_CORNER=TT HC_MODE=func HC_THREADS=$(HANDOFF_THREADS) \
		timeout 1800 $(PNR) -exit scripts/handoff_check.tcl > $(HANDOFF_BROKEN)/lef.log 2>&1; \
	result=$$?; grep -E "^handoff_check" $(HANDOFF_BROKEN)/lef.log | tail -4; \
	refused $$result "tile LEF missing" $(HANDOFF_BROKEN)/lef.log "FAIL: missing.*irc_tile.lef"; \
	broken gds; \
	rm $(HANDOFF_BROKEN)/gds/irc_tile/final.gds; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --rename-top irc_tile=irc_tile_old $(HANDOFF)/irc_tile/final.gds \
		$(HANDOFF_BROKEN)/gds/irc_tile/final.gds > $(HANDOFF_BROKEN)/gds_make.log 2>&1 \
		|| { cat $(HANDOFF_BROKEN)/gds_make.log; status=1; }; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py $(HANDOFF_BROKEN)/gds/irc_tile > $(HANDOFF_BROKEN)/gds.log 2>&1; \
	result=$$?; grep -E "^handoff_gds" $(HANDOFF_BROKEN)/gds.log | tail -3; \
	refused $$result "tile GDS with its top cell renamed" $(HANDOFF_BROKEN)/gds.log "FAIL: irc_tile: top cells .'irc_tile_old'"; \
	exit $$status

# Standalone hand-off SDCs.  The sign-off SDCs source the sign-off tool's SDC
# file and take the origin of the port budgets when they are read
# (at_mean_arrival: the clock pin of the register nearest to the mean clock
# arrival, which differs by corner).  scripts/handoff_sdc.tcl reads each
# level's sign-off netlist and parasitics at each corner with the sign-off
# SDC of each mode, and writes LEVEL/LEVEL_MODE_CORNER.sdc: that SDC with the
# origin written as "-clock clk -reference_pin [get_pins {PIN}]", standard SDC
# alone; and LEVEL/CONSTRAINTS.txt, which says which files a chip team reads.
# HANDOFF_SDC_REFERENCE=signoff takes the pin of the sign-off run's own session
# (SIGNOFF/timing/MODE/CORNER/effective.sdc) in place of the layout tool's.
HANDOFF_SDC_OUT ?= $(BUILD)/handoff_sdc
HANDOFF_SDC_LEVELS ?= irc_tile irc_top
HANDOFF_SDC_REFERENCE ?= session
HANDOFF_SDC_LIMIT_PS ?= 1
# Shell case of a level's folders, and of a corner's Liberty name
define handoff_sdc_folders
case $$level in irc_tile) signoff=$(HANDOFF_TILE_SIGNOFF); layout=$(HANDOFF_TILE_DIR);; \
	irc_top) signoff=$(HANDOFF_TOP_SIGNOFF); layout=$(HANDOFF_TOP_DIR);; \
	*) echo "handoff_sdc: unknown level $$level"; sdc_status=1; continue;; esac
endef
define handoff_sdc_lib
case $$corner in SS) lib=slow;; TT) lib=typical;; FF) lib=fast;; \
	*) echo "handoff_sdc: unknown corner $$corner"; sdc_status=1; continue;; esac
endef
# $(call handoff_sdc_write,OUT): the SDCs of every level, mode and corner into
# OUT/LEVEL; sets the shell variable sdc_status (0 when all are written)
define handoff_sdc_write
sdc_status=0; commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	for level in $(HANDOFF_SDC_LEVELS); do \
		$(handoff_sdc_folders); \
		mkdir -p $(1)/$$level $(1)/sdc_log; \
		for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
			$(handoff_sdc_lib); \
			log=$(1)/sdc_log/write_$${level}_$${mode}_$$corner.log; \
			effective=$$signoff/timing/$$mode/$$corner/effective.sdc; [ -s $$effective ] || effective=; \
			rm -f $(1)/$$level/$${level}_$${mode}_$$corner.sdc; \
			HS_ACTION=write HS_LEVEL=$$level HS_MODE=$$mode HS_CORNER=$$corner \
				HS_NETLIST=$$signoff/layout/final.v HS_SPEF=$$signoff/parasitics/$$corner.spef \
				HS_TILE_LEF=$(HANDOFF_TILE_VIEWS)/irc_tile.lef HS_TILE_LIB=$(HANDOFF_TILE_VIEWS)/irc_tile_$$lib.lib \
				HS_SDC=constraints/$${level}_$$mode.sdc HS_OUT=$(1)/$$level/$${level}_$${mode}_$$corner.sdc \
				HS_LAYOUT=$$layout HS_SIGNOFF_EFFECTIVE=$$effective HS_REFERENCE=$(HANDOFF_SDC_REFERENCE) \
				HS_COMMIT=$$commit HS_THREADS=$(HANDOFF_THREADS) \
				timeout 1800 $(PNR) -exit scripts/handoff_sdc.tcl > $$log 2>&1 || sdc_status=1; \
			grep "^handoff_sdc" $$log || { echo "handoff_sdc: write $$level $$mode $$corner: no result, see $$log"; sdc_status=1; }; \
			[ -s $(1)/$$level/$${level}_$${mode}_$$corner.sdc ] || sdc_status=1; \
		done; done; \
		{ echo "# generated-by: scripts/handoff.mk (make handoff, make handoff-sdc)"; \
		echo "Constraints of $$level for a timing analysis: $${level}_MODE_CORNER.sdc, one file for each"; \
		echo "mode ($(HANDOFF_MODES)) and corner ($(HANDOFF_CORNERS)), written by scripts/handoff_sdc.tcl from the"; \
		echo "sign-off SDC of the mode and the layout at the corner.  They hold standard SDC commands only;"; \
		echo "read the file of the mode and corner being timed."; \
		echo ""; \
		echo "$${level}_func.sdc and $${level}_shift.sdc, where present, are the sign-off SDCs (constraints/ of"; \
		echo "the hand-off's commit).  They source a file of the sign-off tool and take the origin of the"; \
		echo "port budgets when they are read, so they read only where that tool is installed: they are"; \
		echo "kept for the read-back of the hand-off (make handoff-check), not for a chip team's tool."; \
		} > $(1)/$$level/CONSTRAINTS.txt; \
	done
endef
# $(call handoff_sdc_check_run,DIR,OUT,LEVELS,MODES,CORNERS): per level, mode
# and corner, the port slacks of the hand-off DIR read once with the sign-off
# SDC (DIR/LEVEL/LEVEL_MODE.sdc) and once with the hand-off SDC
# (DIR/LEVEL/LEVEL_MODE_CORNER.sdc), each in a session of its own on the
# netlist and parasitics of DIR/LEVEL (for the top, the tile's LEF and
# Liberty from DIR/irc_tile), and compared; sets sdc_status
define handoff_sdc_check_run
sdc_status=0; mkdir -p $(2); largest_all=0.000; \
	for level in $(3); do for mode in $(4); do for corner in $(5); do \
		$(handoff_sdc_lib); \
		tag="$$level $$mode $$corner"; ok=1; \
		for side in signoff handoff; do \
			if [ $$side = signoff ]; then sdc=$(1)/$$level/$${level}_$$mode.sdc; standalone=0; \
			else sdc=$(1)/$$level/$${level}_$${mode}_$$corner.sdc; standalone=1; fi; \
			rm -f $(2)/$${level}_$${mode}_$${corner}_$$side.txt; \
			HS_ACTION=slack HS_LEVEL=$$level HS_MODE=$$mode HS_CORNER=$$corner HS_STANDALONE=$$standalone \
				HS_NETLIST=$(1)/$$level/final.v HS_SPEF=$(1)/$$level/$$corner.spef \
				HS_TILE_LEF=$(1)/irc_tile/irc_tile.lef HS_TILE_LIB=$(1)/irc_tile/irc_tile_$$lib.lib \
				HS_SDC=$$sdc HS_OUT=$(2)/$${level}_$${mode}_$${corner}_$$side.txt HS_THREADS=$(HANDOFF_THREADS) \
				timeout 1800 $(PNR) -exit scripts/handoff_sdc.tcl > $(2)/$${level}_$${mode}_$${corner}_$$side.log 2>&1 \
				|| { ok=0; grep -h "^handoff_sdc.*FAIL" $(2)/$${level}_$${mode}_$${corner}_$$side.log \
					|| echo "handoff_sdc: slack $$tag: no result ($(2)/$${level}_$${mode}_$${corner}_$$side.log)"; }; \
		done; \
		if [ $$ok -eq 1 ]; then \
			HS_ACTION=compare HS_LEVEL=$$level HS_MODE=$$mode HS_CORNER=$$corner HS_LIMIT_PS=$(HANDOFF_SDC_LIMIT_PS) \
				HS_A=$(2)/$${level}_$${mode}_$${corner}_signoff.txt HS_B=$(2)/$${level}_$${mode}_$${corner}_handoff.txt \
				$(PNR) -exit scripts/handoff_sdc.tcl > $(2)/$${level}_$${mode}_$${corner}_compare.log 2>&1 || ok=0; \
			line=$$(grep -h "^handoff_sdc: compare" $(2)/$${level}_$${mode}_$${corner}_compare.log); \
			[ -n "$$line" ] || { ok=0; line="no result ($(2)/$${level}_$${mode}_$${corner}_compare.log)"; }; \
			largest=$$(echo "$$line" | sed -n 's/.*largest difference \([0-9.]*\|Inf\) ps.*/\1/p'); \
			[ -n "$$largest" ] && largest_all=$$(echo "$$largest_all $$largest" \
				| awk '{ print ($$1 == "Inf") ? $$1 : ($$2 == "Inf" || $$2 + 0 > $$1 + 0) ? $$2 : $$1 }'); \
		else line="a session failed"; largest=; fi; \
		if [ $$ok -eq 1 ]; then echo "handoff_sdc_check: $$tag: PASS, largest difference $$largest ps"; \
		else echo "handoff_sdc_check: $$tag: FAIL, largest difference $${largest:-unknown} ps"; sdc_status=1; fi; \
		echo "  $$line"; \
	done; done; done; \
	if [ $$sdc_status -eq 0 ]; then echo "handoff_sdc_check: PASS, largest difference $$largest_all ps (limit $(HANDOFF_SDC_LIMIT_PS) ps)"; \
	else echo "handoff_sdc_check: FAIL, largest difference $$largest_all ps (limit $(HANDOFF_SDC_LIMIT_PS) ps)"; fi
endef

# The standalone SDCs alone, into HANDOFF_SDC_OUT
handoff-sdc:
	@$(call handoff_sdc_write,$(HANDOFF_SDC_OUT)); exit $$sdc_status

# The read-back comparison alone, on the hand-off HANDOFF_CHECK_DIR; also a
# part of handoff-check
handoff-sdc-check:
	@$(call handoff_sdc_check_run,$(HANDOFF_CHECK_DIR),$(HANDOFF_CHECK_OUT)/sdc,$(HANDOFF_CHECK_LEVELS),$(HANDOFF_MODES),$(HANDOFF_CORNERS)); \
	exit $$sdc_status

# The comparison must refuse a hand-off SDC whose origin lies 20 ps late (a
# copy of each level's func SDC at TT, in HANDOFF_SDC_BROKEN, with links to
# the good files for the rest) and a slack list that lacks a port; the SDC
# check must refuse the sign-off SDC as a standalone SDC
HANDOFF_SDC_BROKEN ?= $(HANDOFF)_sdc_broken
HANDOFF_SDC_SHIFT_PS ?= 20
handoff-sdc-check-fails:
	@test -d $(HANDOFF)/irc_tile -a -d $(HANDOFF)/irc_top || { echo "handoff-sdc-check-fails: no hand-off in $(HANDOFF)"; exit 1; }
	@status=0; rm -rf $(HANDOFF_SDC_BROKEN); mkdir -p $(HANDOFF_SDC_BROKEN)/check; \
	for level in irc_tile irc_top; do \
		mkdir -p $(HANDOFF_SDC_BROKEN)/$$level; \
		for file in $(abspath $(HANDOFF))/$$level/*; do ln -s $$file $(HANDOFF_SDC_BROKEN)/$$level/; done; \
		rm $(HANDOFF_SDC_BROKEN)/$$level/$${level}_func_TT.sdc; \
		HS_ACTION=shift HS_SHIFT_PS=$(HANDOFF_SDC_SHIFT_PS) HS_IN=$(HANDOFF)/$$level/$${level}_func_TT.sdc \
			HS_OUT=$(HANDOFF_SDC_BROKEN)/$$level/$${level}_func_TT.sdc \
			$(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC_BROKEN)/shift_$$level.log 2>&1 \
			|| { cat $(HANDOFF_SDC_BROKEN)/shift_$$level.log; exit 1; }; \
		grep -h "^handoff_sdc" $(HANDOFF_SDC_BROKEN)/shift_$$level.log; \
	done; \
	{ $(call handoff_sdc_check_run,$(HANDOFF_SDC_BROKEN),$(HANDOFF_SDC_BROKEN)/check,irc_tile irc_top,func,TT); } \
		| tee $(HANDOFF_SDC_BROKEN)/check.log; \
	for level in irc_tile irc_top; do \
		line=$$(grep "^handoff_sdc_check: $$level func TT: " $(HANDOFF_SDC_BROKEN)/check.log); \
		largest=$$(echo "$$line" | sed -n 's/.*largest difference \([0-9.]*\) ps.*/\1/p'); \
		if echo "$$line" | grep -q ": PASS"; then echo "handoff-sdc-check-fails: $$level origin $(HANDOFF_SDC_SHIFT_PS) ps late: passed"; status=1; \
		elif [ -z "$$largest" ] || ! awk -v d=$$largest -v s=$(HANDOFF_SDC_SHIFT_PS) 'BEGIN { exit !(d > s - 0.5 && d < s + 0.5) }'; then \
			echo "handoff-sdc-check-fails: $$level origin $(HANDOFF_SDC_SHIFT_PS) ps late: refused, but the largest difference is '$$largest' ps"; status=1; \
		else echo "handoff-sdc-check-fails: $$level origin $(HANDOFF_SDC_SHIFT_PS) ps late: refused, as it must (largest difference $$largest ps)"; fi; \
	done; \
	good=$(HANDOFF_SDC_BROKEN)/check/irc_tile_func_TT_signoff.txt; \
	awk '$$1 != "port" || ++n != 10' $$good > $(HANDOFF_SDC_BROKEN)/check/port_missing.txt; \
	HS_ACTION=compare HS_A=$$good HS_B=$(HANDOFF_SDC_BROKEN)/check/port_missing.txt \
		$(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC_BROKEN)/port_missing.log 2>&1; \
	result=$$?; grep -h "^handoff_sdc" $(HANDOFF_SDC_BROKEN)/port_missing.log | cut -c1-240; \
	if [ $$result -ne 0 ] && grep -q "1 ports missing" $(HANDOFF_SDC_BROKEN)/port_missing.log; then \
		echo "handoff-sdc-check-fails: slack list without its 10th port: refused, as it must"; \
	else echo "handoff-sdc-check-fails: slack list without its 10th port: not refused for it"; status=1; fi; \
	HS_ACTION=validate HS_IN=constraints/irc_tile_func.sdc $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC_BROKEN)/validate.log 2>&1; \
	result=$$?; grep -h "^handoff_sdc" $(HANDOFF_SDC_BROKEN)/validate.log | cut -c1-240; \
	if [ $$result -ne 0 ] && grep -q "an absolute path: source" $(HANDOFF_SDC_BROKEN)/validate.log; then \
		echo "handoff-sdc-check-fails: the sign-off SDC as a standalone SDC: refused, as it must"; \
	else echo "handoff-sdc-check-fails: the sign-off SDC as a standalone SDC: not refused for its source line"; status=1; fi; \
	exit $$status

# Cell classes of the top layout at each stage, from its stage databases
CELLS_TOP_DIR ?= $(TOP_PNR)
CELLS_SYNTH ?= $(TOP_SYNTH)/irc_top.v
CELLS_STAGES ?= place scan_stitch detail_place cts route eco final
CELLS_BUILD ?= $(BUILD)/cells/$(notdir $(CELLS_TOP_DIR))
CELLS_TILE_VIEWS ?= $(TILE_PNR)/views
CELLS_HOLD_STAGE ?= eco
cell-classes:
	@mkdir -p $(CELLS_BUILD)
	@status=0; table=""; \
	for stage in $(CELLS_STAGES); do \
		CELLS_DB=$(CELLS_TOP_DIR)/$$stage.odb CELLS_SYNTH=$(CELLS_SYNTH) CELLS_STAGE=$$stage \
			CELLS_OUT=$(CELLS_BUILD)/$$stage.classes $(PNR) -exit scripts/cell_classes.tcl > $(CELLS_BUILD)/$$stage.log 2>&1 \
			|| status=1; \
		grep -E "^cell_classes: $$stage: |FAIL" $(CELLS_BUILD)/$$stage.log || echo "cell_classes: $$stage: no result ($(CELLS_BUILD)/$$stage.log)"; \
		table="$$table $$stage=$(CELLS_BUILD)/$$stage.classes"; \
	done; \
	if [ $$status -eq 0 ]; then \
		CELLS_MODE=table CELLS_TABLE="$$table" $(PNR) -exit scripts/cell_classes.tcl > $(CELLS_BUILD)/table.log 2>&1 || status=1; \
		grep -vE "^(\[INFO|generated-by)" $(CELLS_BUILD)/table.log; \
		last=$(lastword $(CELLS_STAGES)); \
		sed -n '/^hold buffers:/,$$p' $(CELLS_BUILD)/$$last.log | grep -vE "^(\[INFO|cell_classes: $$last: PASS)"; \
	fi; \
	exit $$status

# Hold paths through the hold buffers, with the skew and the slack that the
# buffers make up, at FF and SS
cell-hold-paths:
	@mkdir -p $(CELLS_BUILD)
	CELLS_MODE=hold_paths CELLS_DB=$(CELLS_TOP_DIR)/$(CELLS_HOLD_STAGE).odb CELLS_TILE_VIEWS=$(CELLS_TILE_VIEWS) \
		CELLS_SDC=constraints/irc_top_func.sdc CELLS_REPORTS=$(CELLS_BUILD)/hold CELLS_THREADS=$(HANDOFF_THREADS) \
		$(PNR) -exit scripts/cell_classes.tcl > $(CELLS_BUILD)/hold_paths.log 2>&1 \
		|| { grep -E "cell_classes" $(CELLS_BUILD)/hold_paths.log; exit 1; }
	@sed -n '/^cell_classes: /,$$p' $(CELLS_BUILD)/hold_paths.log | grep -vE "^\[(INFO|WARNING)"

# The classes must refuse a database with a cell that no rule takes, a
# synthesized netlist cut short, and a missing database
cell-classes-fails:
	@mkdir -p $(CELLS_BUILD)/fails
	@status=0; \
	refused() { if [ $$1 -eq 0 ]; then echo "cell-classes-fails: $$2: passed a faulty input"; status=1; \
		elif ! grep -qE "$$4" $$3; then echo "cell-classes-fails: $$2: refused, but not for the fault made ($$3)"; status=1; \
		else echo "cell-classes-fails: $$2: refused, as it must"; fi; }; \
	CELLS_MODE=corrupt CELLS_DB=$(CELLS_TOP_DIR)/$(firstword $(CELLS_STAGES)).odb CELLS_BAD_DB=$(CELLS_BUILD)/fails/extra_cell.odb \
		$(PNR) -exit scripts/cell_classes.tcl > $(CELLS_BUILD)/fails/corrupt.log 2>&1 \
		|| { echo "cell-classes-fails: the faulty database was not written"; cat $(CELLS_BUILD)/fails/corrupt.log; exit 1; }; \
	CELLS_DB=$(CELLS_BUILD)/fails/extra_cell.odb CELLS_SYNTH=$(CELLS_SYNTH) CELLS_DETAIL=0 \
		$(PNR) -exit scripts/cell_classes.tcl > $(CELLS_BUILD)/fails/extra_cell.log 2>&1; \
	result=$$?; grep -E "^cell_classes: .*(unclassified|FAIL)|^  spare_buf_0" $(CELLS_BUILD)/fails/extra_cell.log; \
	refused $$result "database with a buffer named spare_buf_0" $(CELLS_BUILD)/fails/extra_cell.log "^  spare_buf_0 BUFx2"; \
	head -n 100000 $(CELLS_SYNTH) > $(CELLS_BUILD)/fails/cut.v; \
	CELLS_DB=$(CELLS_TOP_DIR)/$(firstword $(CELLS_STAGES)).odb CELLS_SYNTH=$(CELLS_BUILD)/fails/cut.v CELLS_DETAIL=0 \
		$(PNR) -exit scripts/cell_classes.tcl > $(CELLS_BUILD)/fails/cut.log 2>&1; \
	result=$$?; grep -E "FAIL" $(CELLS_BUILD)/fails/cut.log; \
	refused $$result "synthesized netlist cut to 100,000 lines" $(CELLS_BUILD)/fails/cut.log "ends before endmodule"; \
	CELLS_DB=$(CELLS_BUILD)/fails/no_such.odb CELLS_SYNTH=$(CELLS_SYNTH) \
		$(PNR) -exit scripts/cell_classes.tcl > $(CELLS_BUILD)/fails/missing.log 2>&1; \
	result=$$?; grep -E "FAIL" $(CELLS_BUILD)/fails/missing.log; \
	refused $$result "missing database" $(CELLS_BUILD)/fails/missing.log "no_such.odb is missing"; \
	exit $$status
