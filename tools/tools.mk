# Tool commands and their options
ifndef TOOLS_MK
TOOLS_MK := 1

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
OPENROAD := openroad
STA := sta

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(PLATFORM_LIBS)/fakeram7_256x32.lib $(PLATFORM_LIBS)/fakeram7_64x256.lib

# Synthesis of one level: $(call synth_level,TOP,OUT,SDC,FILE_LIST,OPTIONS)
# The run writes into OUT/run; the caller publishes what changed.
synth_level = mkdir -p $(2)/run && \
	$(SYNTH) tools/synth.tcl $(1) $(2)/run $(3) $(4) $(5) > $(2)/run/synth.log 2>&1 || \
	{ tail -20 $(2)/run/synth.log; exit 1; }; \
	grep -h "FLOW-04[0-2]" $(2)/run/synth.log || true
SYNTH_TILE_OPTIONS :=
SYNTH_TOP_OPTIONS = -blackbox irc_tile $(foreach lib,$(SRAM_LIBS) $(TILE_VIEW_LIB),-macro $(lib))
SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# Netlist of a layout database: $(call db_netlist,DB,NETLIST)
db_netlist = PNR_DB=$(1) PNR_NETLIST=$(2) $(PNR) -exit tools/db_netlist.tcl > $(2).log 2>&1

# Equivalence with the RTL: $(call equiv_level,TOP,NETLIST,FILE_LIST,STAGES,OUT,OPTIONS)
equiv_level = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6)
EQUIV_TILE_OPTIONS :=
EQUIV_TOP_OPTIONS := -blackbox irc_tile $(foreach lib,$(SRAM_LIBS),-macro $(lib))

endif
