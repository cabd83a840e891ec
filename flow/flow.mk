# Physical flow rules: irc_tile to GDS and views, irc_top to GDS

-include tools/tools.mk

PNR_THREADS ?= 8
PNR_SEED ?= 1
PNR_DIR := build/pnr

TILE_NETLIST ?= build/synth/irc_tile/irc_tile.v
TILE_SDC ?= constraints/irc_tile_func.sdc
TOP_NETLIST ?= build/synth/irc_top/irc_top.v
TOP_SDC ?= constraints/irc_top_func.sdc

TILE_OUT := $(PNR_DIR)/irc_tile
TOP_OUT := $(PNR_DIR)/irc_top
TILE_VIEWS := $(TILE_OUT)/views

PNR_STAGES := floorplan pdn scan_swap place scan_stitch spares detail_place

TILE_ENV = PNR_OUT=$(TILE_OUT) PNR_NETLIST=$(TILE_NETLIST) PNR_SDC=$(TILE_SDC) \
	PNR_THREADS=$(PNR_THREADS) PNR_SEED=$(PNR_SEED)
TOP_ENV = PNR_OUT=$(TOP_OUT) PNR_NETLIST=$(TOP_NETLIST) PNR_SDC=$(TOP_SDC) \
	PNR_THREADS=$(PNR_THREADS) PNR_SEED=$(PNR_SEED) PNR_TILE_VIEWS=$(TILE_VIEWS)

FLOW_COMMON := flow/common.tcl flow/scan.tcl

# Content stamps, as the Makefile defines them, for this file read alone
PYTHON ?= python3
STAMPS ?= build/stamps
STAMP ?= $(PYTHON) scripts/stamp.py
ifndef content
content = $(STAMPS)/$(1)$(eval $(STAMPS)/$(1): FORCE ; @$(STAMP) $$@ $(2))
endif
.PHONY: FORCE
FORCE:

# Stage stamps
# A stage runs again only when the content of a file it reads changes, or a
# setting: the thread count, the seed, the tile views' folder for the top, and
# each other PNR_ variable from the environment or the command line that the
# stage's scripts name.  A stamp's name holds the level's output folder, so a
# run into another folder keeps its own.  The files are prerequisites of the
# stamp too, so that synthesis writes a netlist before its stamp reads it.
# Variables that the recipes set themselves
FLOW_PASSED := PNR_OUT PNR_NETLIST PNR_SDC PNR_THREADS PNR_SEED PNR_TILE_VIEWS PNR_VIEW PNR_ECO_MARKERS PNR_FINAL_FROM
flow_given = $(foreach name,$(filter-out $(FLOW_PASSED),$(filter PNR_%,$(.VARIABLES))), \
	$(if $(filter environment command,$(firstword $(origin $(name)))), \
	$(if $(findstring $(name),$(foreach script,$(1),$(file <$(script)))),'--value=$(name)=$($(name))')))
flow_stamp = $(call content,$(1),$(2) --value=PNR_THREADS=$(PNR_THREADS) --value=PNR_SEED=$(PNR_SEED) $(3) \
	$(call flow_given,$(filter %.tcl,$(2))))$(eval $(STAMPS)/$(1): $(2))
tile_stamp = $(call flow_stamp,$(TILE_OUT)/pnr-tile-$(1),$(2))
top_stamp = $(call flow_stamp,$(TOP_OUT)/pnr-top-$(1),$(2),--value=PNR_TILE_VIEWS=$(TILE_VIEWS))

.PHONY: pnr pnr-tile pnr-tile-views pnr-top pnr-top-views pnr-pictures pnr-check pnr-clean

pnr: pnr-tile pnr-top pnr-pictures pnr-check

pnr-tile: $(TILE_OUT)/final.gds
pnr-tile-views: $(TILE_VIEWS)/irc_tile.lef
pnr-top: $(TOP_OUT)/final.gds

# Tile stages, each from the previous stage's database
$(TILE_OUT)/floorplan.odb: $(call tile_stamp,floorplan,flow/tile/floorplan.tcl flow/common.tcl $(TILE_NETLIST) $(TILE_SDC))
	@mkdir -p $(TILE_OUT)
	$(TILE_ENV) $(PNR) -exit flow/tile/floorplan.tcl > $(TILE_OUT)/floorplan.log 2>&1

$(TILE_OUT)/pdn.odb: $(call tile_stamp,pdn,flow/tile/pdn.tcl flow/common.tcl) $(TILE_OUT)/floorplan.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/pdn.tcl > $(TILE_OUT)/pdn.log 2>&1

$(TILE_OUT)/scan_swap.odb: $(call tile_stamp,scan_swap,flow/tile/scan_swap.tcl $(FLOW_COMMON)) $(TILE_OUT)/pdn.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/scan_swap.tcl > $(TILE_OUT)/scan_swap.log 2>&1

$(TILE_OUT)/place.odb: $(call tile_stamp,place,flow/tile/place.tcl flow/common.tcl $(TILE_SDC)) $(TILE_OUT)/scan_swap.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/place.tcl > $(TILE_OUT)/place.log 2>&1

$(TILE_OUT)/scan_stitch.odb: $(call tile_stamp,scan_stitch,flow/tile/scan_stitch.tcl $(FLOW_COMMON) $(TILE_SDC)) $(TILE_OUT)/place.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/scan_stitch.tcl > $(TILE_OUT)/scan_stitch.log 2>&1

# Spare cells for metal-only fixes, in whitespace after global placement
$(TILE_OUT)/spares.odb: $(call tile_stamp,spares,flow/tile/spares.tcl flow/spares.tcl flow/common.tcl $(TILE_SDC)) $(TILE_OUT)/scan_stitch.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/spares.tcl > $(TILE_OUT)/spares.log 2>&1

$(TILE_OUT)/detail_place.odb: $(call tile_stamp,detail_place,flow/tile/detail_place.tcl flow/common.tcl $(TILE_SDC)) $(TILE_OUT)/spares.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/detail_place.tcl > $(TILE_OUT)/detail_place.log 2>&1

$(TILE_OUT)/cts.odb: $(call tile_stamp,cts,flow/tile/cts.tcl flow/spares.tcl flow/common.tcl $(TILE_SDC)) $(TILE_OUT)/detail_place.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/cts.tcl > $(TILE_OUT)/cts.log 2>&1

$(TILE_OUT)/route.odb: $(call tile_stamp,route,flow/tile/route.tcl flow/common.tcl $(TILE_SDC)) $(TILE_OUT)/cts.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/route.tcl > $(TILE_OUT)/route.log 2>&1

# Repairs on the routed database at the markers that sign-off's DRC listed
# for this route (rule and box in microns, a line each)
TILE_ECO_MARKERS ?= flow/tile/eco_markers.txt
$(TILE_OUT)/eco.odb: $(call tile_stamp,eco,flow/tile/eco.tcl flow/common.tcl $(TILE_SDC) $(wildcard $(TILE_ECO_MARKERS))) $(TILE_OUT)/route.odb
	$(TILE_ENV) PNR_ECO_MARKERS=$(TILE_ECO_MARKERS) $(PNR) -exit flow/tile/eco.tcl > $(TILE_OUT)/eco.log 2>&1

# Fill, checks, final database, DEF, netlist and GDS
$(TILE_OUT)/final.gds: $(call tile_stamp,final,flow/tile/final.tcl flow/common.tcl $(TILE_SDC)) $(TILE_OUT)/eco.odb
	$(TILE_ENV) $(PNR) -exit flow/tile/final.tcl > $(TILE_OUT)/final.log 2>&1

# V0.M1.AUX.3 over the whole routed tile (sign-off's deck reads a sample of
# windows): tile-markers merges the markers into the ECO's committed list, so
# that the next pnr-tile mirrors their cells; tile-markers-check fails while
# any is left.
TILE_MARKERS := $(TILE_OUT)/markers.lyrdb
.PHONY: tile-markers tile-markers-check
$(TILE_MARKERS): $(call tile_stamp,markers,flow/tile/markers.drc $(TILE_OUT)/final.gds)
	klayout -b -r flow/tile/markers.drc -rd in_gds=$(abspath $(TILE_OUT)/final.gds) -rd report_file=$(abspath $@) > $(TILE_OUT)/markers.log 2>&1
tile-markers: $(TILE_MARKERS)
	$(PYTHON) scripts/tile_markers.py $< --update $(TILE_ECO_MARKERS)
tile-markers-check: $(TILE_MARKERS)
	$(PYTHON) scripts/tile_markers.py $< --check

# Abstract and timing views, one session per corner
$(TILE_VIEWS)/irc_tile.lef: $(call tile_stamp,views,flow/tile/views.tcl flow/common.tcl $(TILE_SDC)) $(TILE_OUT)/final.gds
	@mkdir -p $(TILE_VIEWS)
	$(TILE_ENV) PNR_VIEW=abstract $(PNR) -exit flow/tile/views.tcl > $(TILE_VIEWS)/abstract.log 2>&1
	for corner in SS TT FF; do \
		$(TILE_ENV) PNR_VIEW=$$corner $(PNR) -exit flow/tile/views.tcl > $(TILE_VIEWS)/timing_$$corner.log 2>&1 || exit 1; \
	done

# Top stages
$(TOP_OUT)/floorplan.odb: $(call top_stamp,floorplan,flow/top/floorplan.tcl flow/top_setup.tcl flow/common.tcl $(TOP_NETLIST) $(TOP_SDC)) \
		$(TILE_VIEWS)/irc_tile.lef
	@mkdir -p $(TOP_OUT)
	$(TOP_ENV) $(PNR) -exit flow/top/floorplan.tcl > $(TOP_OUT)/floorplan.log 2>&1

$(TOP_OUT)/pdn.odb: $(call top_stamp,pdn,flow/top/pdn.tcl flow/top_setup.tcl flow/common.tcl) $(TOP_OUT)/floorplan.odb
	$(TOP_ENV) $(PNR) -exit flow/top/pdn.tcl > $(TOP_OUT)/pdn.log 2>&1

$(TOP_OUT)/scan_swap.odb: $(call top_stamp,scan_swap,flow/top/scan_swap.tcl flow/top_setup.tcl $(FLOW_COMMON)) $(TOP_OUT)/pdn.odb
	$(TOP_ENV) $(PNR) -exit flow/top/scan_swap.tcl > $(TOP_OUT)/scan_swap.log 2>&1

$(TOP_OUT)/place.odb: $(call top_stamp,place,flow/top/place.tcl flow/top_setup.tcl flow/common.tcl $(TOP_SDC)) $(TOP_OUT)/scan_swap.odb
	$(TOP_ENV) $(PNR) -exit flow/top/place.tcl > $(TOP_OUT)/place.log 2>&1

$(TOP_OUT)/scan_stitch.odb: $(call top_stamp,scan_stitch,flow/top/scan_stitch.tcl flow/top_setup.tcl $(FLOW_COMMON) $(TOP_SDC)) \
		$(TOP_OUT)/place.odb
	$(TOP_ENV) $(PNR) -exit flow/top/scan_stitch.tcl > $(TOP_OUT)/scan_stitch.log 2>&1

# Spare cells for metal-only fixes, in whitespace after global placement
$(TOP_OUT)/spares.odb: $(call top_stamp,spares,flow/top/spares.tcl flow/spares.tcl flow/top_setup.tcl flow/common.tcl $(TOP_SDC)) \
		$(TOP_OUT)/scan_stitch.odb
	$(TOP_ENV) $(PNR) -exit flow/top/spares.tcl > $(TOP_OUT)/spares.log 2>&1

$(TOP_OUT)/detail_place.odb: $(call top_stamp,detail_place,flow/top/detail_place.tcl flow/top_setup.tcl flow/common.tcl $(TOP_SDC)) \
		$(TOP_OUT)/spares.odb
	$(TOP_ENV) $(PNR) -exit flow/top/detail_place.tcl > $(TOP_OUT)/detail_place.log 2>&1

$(TOP_OUT)/cts.odb: $(call top_stamp,cts,flow/top/cts.tcl flow/top/clock.tcl flow/top/scan_chains.tcl flow/spares.tcl flow/top_setup.tcl $(FLOW_COMMON) $(TOP_SDC)) \
		$(TOP_OUT)/detail_place.odb
	$(TOP_ENV) $(PNR) -exit flow/top/cts.tcl > $(TOP_OUT)/cts.log 2>&1

$(TOP_OUT)/route.odb: $(call top_stamp,route,flow/top/route.tcl flow/top_setup.tcl flow/common.tcl $(TOP_SDC)) $(TOP_OUT)/cts.odb
	$(TOP_ENV) $(PNR) -exit flow/top/route.tcl > $(TOP_OUT)/route.log 2>&1

# Clock balance and last repairs on the routed database, then fill, checks,
# DEF, netlist and the GDS merged with the tile's
$(TOP_OUT)/eco.odb: $(call top_stamp,eco,flow/top/eco.tcl flow/top/clock.tcl flow/top_setup.tcl flow/common.tcl $(TOP_SDC)) \
		$(TOP_OUT)/route.odb
	$(TOP_ENV) $(PNR) -exit flow/top/eco.tcl > $(TOP_OUT)/eco.log 2>&1

$(TOP_OUT)/final.gds: $(call top_stamp,final,flow/top/final.tcl flow/top_setup.tcl flow/common.tcl $(TOP_SDC)) \
		$(TOP_OUT)/eco.odb $(TILE_OUT)/final.gds
	$(TOP_ENV) PNR_FINAL_FROM=eco $(PNR) -exit flow/top/final.tcl > $(TOP_OUT)/final.log 2>&1

# The block's abstract and timing views for the chip, one session per corner
TOP_VIEWS := $(TOP_OUT)/views
pnr-top-views: $(TOP_VIEWS)/irc_top.lef
$(TOP_VIEWS)/irc_top.lef: $(call top_stamp,views,flow/top/views.tcl flow/top_setup.tcl flow/common.tcl $(TOP_SDC)) \
		$(TOP_OUT)/final.gds
	@mkdir -p $(TOP_VIEWS)
	$(TOP_ENV) PNR_VIEW=abstract $(PNR) -exit flow/top/views.tcl > $(TOP_VIEWS)/abstract.log 2>&1
	for corner in SS TT FF; do \
		$(TOP_ENV) PNR_VIEW=$$corner $(PNR) -exit flow/top/views.tcl > $(TOP_VIEWS)/timing_$$corner.log 2>&1 || exit 1; \
	done

# Pictures of the placed levels, drawn from their DEF
pnr-pictures: $(TILE_OUT)/detail_place.odb $(TOP_OUT)/detail_place.odb
	QT_QPA_PLATFORM=offscreen PNR_LEVEL=irc_tile PNR_OUT=$(TILE_OUT) PNR_IMAGE=runs/irc_tile_placed.png \
		$(OPENROAD) -exit flow/picture.tcl > $(TILE_OUT)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PNR_LEVEL=irc_top PNR_OUT=$(TOP_OUT) PNR_IMAGE=runs/irc_top_placed.png PNR_TILE_VIEWS=$(TILE_VIEWS) \
		$(OPENROAD) -exit flow/picture.tcl > $(TOP_OUT)/picture.log 2>&1

# Floorplan and scan targets held against the placed levels; the top's chains
# are stitched behind the clock tree, so its check reads the tree's database
pnr-check: $(TILE_OUT)/detail_place.odb $(TOP_OUT)/cts.odb
	PNR_LEVEL=irc_tile PNR_OUT=$(TILE_OUT) $(PNR) -exit scripts/floorplan_check.tcl
	PNR_LEVEL=irc_top PNR_OUT=$(TOP_OUT) PNR_STAGE=cts PNR_TILE_VIEWS=$(TILE_VIEWS) $(PNR) -exit scripts/floorplan_check.tcl

pnr-clean:
	rm -rf $(TILE_OUT) $(TOP_OUT)
