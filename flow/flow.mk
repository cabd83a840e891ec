# Physical flow rules: irc_tile to GDS and views, irc_top to detailed placement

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

PNR_STAGES := floorplan pdn scan_swap place scan_stitch detail_place

TILE_ENV = PNR_OUT=$(TILE_OUT) PNR_NETLIST=$(TILE_NETLIST) PNR_SDC=$(TILE_SDC) \
	PNR_THREADS=$(PNR_THREADS) PNR_SEED=$(PNR_SEED)
TOP_ENV = PNR_OUT=$(TOP_OUT) PNR_NETLIST=$(TOP_NETLIST) PNR_SDC=$(TOP_SDC) \
	PNR_THREADS=$(PNR_THREADS) PNR_SEED=$(PNR_SEED) PNR_TILE_VIEWS=$(TILE_VIEWS)

FLOW_COMMON := flow/common.tcl flow/scan.tcl

.PHONY: pnr pnr-tile pnr-tile-views pnr-top pnr-pictures pnr-check pnr-clean

pnr: pnr-tile pnr-top pnr-pictures pnr-check

pnr-tile: $(TILE_OUT)/final.gds
pnr-tile-views: $(TILE_VIEWS)/irc_tile.lef
pnr-top: $(TOP_OUT)/final.gds

# Tile stages, each from the previous stage's database
$(TILE_OUT)/floorplan.odb: flow/tile/floorplan.tcl $(FLOW_COMMON) $(TILE_NETLIST) $(TILE_SDC)
	@mkdir -p $(TILE_OUT)
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/floorplan.log 2>&1

$(TILE_OUT)/pdn.odb: flow/tile/pdn.tcl $(TILE_OUT)/floorplan.odb
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/pdn.log 2>&1

$(TILE_OUT)/scan_swap.odb: flow/tile/scan_swap.tcl $(TILE_OUT)/pdn.odb
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/scan_swap.log 2>&1

$(TILE_OUT)/place.odb: flow/tile/place.tcl $(TILE_OUT)/scan_swap.odb
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/place.log 2>&1

$(TILE_OUT)/scan_stitch.odb: flow/tile/scan_stitch.tcl $(TILE_OUT)/place.odb
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/scan_stitch.log 2>&1

$(TILE_OUT)/detail_place.odb: flow/tile/detail_place.tcl $(TILE_OUT)/scan_stitch.odb
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/detail_place.log 2>&1

$(TILE_OUT)/cts.odb: flow/tile/cts.tcl $(TILE_OUT)/detail_place.odb
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/cts.log 2>&1

$(TILE_OUT)/route.odb: flow/tile/route.tcl $(TILE_OUT)/cts.odb
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/route.log 2>&1

# Repairs on the routed database at the markers that sign-off's DRC listed
# for this route (rule and box in microns, a line each)
TILE_ECO_MARKERS ?= flow/tile/eco_markers.txt
$(TILE_OUT)/eco.odb: flow/tile/eco.tcl $(TILE_OUT)/route.odb $(wildcard $(TILE_ECO_MARKERS))
	$(TILE_ENV) PNR_ECO_MARKERS=$(TILE_ECO_MARKERS) $(PNR) -exit $< > $(TILE_OUT)/eco.log 2>&1

# Fill, checks, final database, DEF, netlist and GDS
$(TILE_OUT)/final.gds: flow/tile/final.tcl $(TILE_OUT)/eco.odb
	$(TILE_ENV) $(PNR) -exit $< > $(TILE_OUT)/final.log 2>&1

# Abstract and timing views, one session per corner
$(TILE_VIEWS)/irc_tile.lef: flow/tile/views.tcl $(TILE_OUT)/final.gds
	@mkdir -p $(TILE_VIEWS)
	$(TILE_ENV) PNR_VIEW=abstract $(PNR) -exit $< > $(TILE_VIEWS)/abstract.log 2>&1
	for corner in SS TT FF; do \
		$(TILE_ENV) PNR_VIEW=$$corner $(PNR) -exit $< > $(TILE_VIEWS)/timing_$$corner.log 2>&1 || exit 1; \
	done

# Top stages
$(TOP_OUT)/floorplan.odb: flow/top/floorplan.tcl flow/top_setup.tcl $(FLOW_COMMON) $(TOP_NETLIST) $(TOP_SDC) $(TILE_VIEWS)/irc_tile.lef
	@mkdir -p $(TOP_OUT)
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/floorplan.log 2>&1

$(TOP_OUT)/pdn.odb: flow/top/pdn.tcl $(TOP_OUT)/floorplan.odb
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/pdn.log 2>&1

$(TOP_OUT)/scan_swap.odb: flow/top/scan_swap.tcl $(TOP_OUT)/pdn.odb
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/scan_swap.log 2>&1

$(TOP_OUT)/place.odb: flow/top/place.tcl $(TOP_OUT)/scan_swap.odb
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/place.log 2>&1

$(TOP_OUT)/scan_stitch.odb: flow/top/scan_stitch.tcl $(TOP_OUT)/place.odb
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/scan_stitch.log 2>&1

$(TOP_OUT)/detail_place.odb: flow/top/detail_place.tcl $(TOP_OUT)/scan_stitch.odb
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/detail_place.log 2>&1

$(TOP_OUT)/cts.odb: flow/top/cts.tcl flow/top/clock.tcl $(TOP_OUT)/detail_place.odb
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/cts.log 2>&1

$(TOP_OUT)/route.odb: flow/top/route.tcl $(TOP_OUT)/cts.odb
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/route.log 2>&1

# Clock balance and last repairs on the routed database, then fill, checks,
# DEF, netlist and the GDS merged with the tile's
$(TOP_OUT)/eco.odb: flow/top/eco.tcl flow/top/clock.tcl $(TOP_OUT)/route.odb
	$(TOP_ENV) $(PNR) -exit $< > $(TOP_OUT)/eco.log 2>&1

$(TOP_OUT)/final.gds: flow/top/final.tcl $(TOP_OUT)/eco.odb $(TILE_OUT)/final.gds
	$(TOP_ENV) PNR_FINAL_FROM=eco $(PNR) -exit $< > $(TOP_OUT)/final.log 2>&1

# Pictures of the placed levels, drawn from their DEF
pnr-pictures: $(TILE_OUT)/detail_place.odb $(TOP_OUT)/detail_place.odb
	QT_QPA_PLATFORM=offscreen PNR_LEVEL=irc_tile PNR_OUT=$(TILE_OUT) PNR_IMAGE=runs/irc_tile_placed.png \
		$(OPENROAD) -exit flow/picture.tcl > $(TILE_OUT)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PNR_LEVEL=irc_top PNR_OUT=$(TOP_OUT) PNR_IMAGE=runs/irc_top_placed.png PNR_TILE_VIEWS=$(TILE_VIEWS) \
		$(OPENROAD) -exit flow/picture.tcl > $(TOP_OUT)/picture.log 2>&1

# Floorplan and scan targets held against the placed levels
pnr-check: $(TILE_OUT)/detail_place.odb $(TOP_OUT)/detail_place.odb
	PNR_LEVEL=irc_tile PNR_OUT=$(TILE_OUT) $(PNR) -exit scripts/floorplan_check.tcl
	PNR_LEVEL=irc_top PNR_OUT=$(TOP_OUT) PNR_TILE_VIEWS=$(TILE_VIEWS) $(PNR) -exit scripts/floorplan_check.tcl

pnr-clean:
	rm -rf $(TILE_OUT) $(TOP_OUT)
