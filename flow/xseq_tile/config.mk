# ORFS settings of the partition xseq_tile, by stage of the flow

export DESIGN_NAME = xseq_tile
export DESIGN_NICKNAME = xseq_tile
export PLATFORM = asap7
export FLOW_VARIANT ?= base

# Runs repeat only with a fixed thread count.
export NUM_CORES = 8

TILE_DIR = flow/xseq_tile

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# typical, for the abstract only: sign-off reads a typical view of every macro
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# synthesis
# LVT comes first, so flops and clock buffers are LVT and ABC may pick any flavour.
# Neither the stock adder map nor an ABC pass inside synth: ABC maps once, at the end.
TILE_RTL_MODULES = xseq_walker xseq_bank_arbiter xseq_return_xbar xseq_prefetch \
                   xseq_slot_emitter xseq_desc_queue xseq_clock_gate xseq_sync
export VERILOG_FILES = $(sort $(wildcard rtl/xseq_tile*.sv)) $(TILE_RTL_MODULES:%=rtl/%.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# The core is twice as tall as wide, at 58% of the placed cell area with the scan
# flops in. The area is the one measured in the last full placement.
TILE_CELL_AREA_UM2 = 3881
TILE_UTILIZATION = 0.58
TILE_CORE_WIDTH := $(shell awk 'BEGIN { w = sqrt($(TILE_CELL_AREA_UM2) / $(TILE_UTILIZATION) / 2); printf "%.2f", int(w / 0.27 + 0.5) * 0.27 }')
TILE_CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", 2 * $(TILE_CORE_WIDTH) }')

# The die margin is twice as tall as it is wide, so the die keeps the core's 2:1.
export CORE_AREA = 0.54 1.08 $(shell awk 'BEGIN { printf "%.2f %.2f", 0.54 + $(TILE_CORE_WIDTH), 1.08 + $(TILE_CORE_HEIGHT) }')
export DIE_AREA = 0 0 $(shell awk 'BEGIN { printf "%.2f %.2f", 1.08 + $(TILE_CORE_WIDTH), 2.16 + $(TILE_CORE_HEIGHT) }')

export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# Straps: width, spacing between the VDD and VSS strap, offset and pitch (um). M5 at
# 2.7 um and M7 at 5.4 um keep the early drop estimate within the partition's 0.4%,
# and M6 stays at 5.4 um, where the lanes and row selects cross the crossbar. The pin
# placement reads the M6 straps, so that no M6 pin lands on one.
export TILE_M5_STRAP = 0.12 0.072 0.3 2.7
export TILE_M6_STRAP = 0.288 0.096 0.513 5.4
export TILE_M7_STRAP = 0.288 0.352 1.2 5.4

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(TILE_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_DIR)/detail_place.tcl
export TILE_SCAN_CHAINS = 8
export TILE_SCAN_MAX_LENGTH = 600
# synchronizer first stages, by the register name of their wrapper
export TILE_SYNC_FIRST_STAGE = \.meta\[[0-9]+\]

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_DIR)/pre_clock.tcl
# The tree ends at the clock gates and the free registers, and each gate drives its
# registers directly, so gates are split to 16 registers in one place on an x5 cell.
# That keeps the gated clock pins' slew within sign-off's 60 ps at typical.
# Leaf clusters of at most 10 registers: with 20, the H-tree stopped after two levels and
# its last nets drove 14 leaf buffers each with 82.5 ps of slew at SS on placement
# parasitics, over the 80 ps clock limit; with 10 it takes a third level and the worst
# clock net reads 66.8 ps.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 -repair_clock_nets -clk_nets clk
export TILE_CLOCK_GATE_SINKS = 16
# SLVT gates: run r4 missed setup at a gate enable, and the SLVT gate's setup time at SS
# is 39 ps against the LVT gate's 46 (run tile-route-r5).
export TILE_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export POST_CTS_TCL = $(TILE_DIR)/clock.tcl
export TILE_SDC_FILE = $(TILE_DIR)/flow.sdc
# Hold inside a partition reads a few ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN = 10
# Run r3 ended 7.5 ps short in the flow and 11.7 ps at sign-off, on the reset's paths
# to the prefetch clock gates, which are clocked ahead of their registers: every
# repair aims 10 ps past zero.
export SETUP_SLACK_MARGIN = 10
# Extracted slew came out up to 10% over the estimates that repair worked from.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# routing
# After detailed routing, the capture registers of paths within the margin become SLVT,
# which moves no wire (vt_swap.tcl).
export PRE_FILLCELL_TCL = $(TILE_DIR)/vt_swap.tcl
export TILE_VT_SWAP_MARGIN = 10
export TILE_DIR_ABS = $(abspath $(TILE_DIR))

# Stage inputs that ORFS does not track
# A stage reruns when one of its scripts or settings changes. Each stage's settings
# are kept in a file that is rewritten only when they differ.
TILE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
TILE_SETTINGS = $(WORK_HOME)/settings/$(FLOW_VARIANT)
same_text = $(and $(findstring x$(1)x,x$(2)x),$(findstring x$(2)x,x$(1)x))
keep_settings = $(if $(1),$(shell mkdir -p $(TILE_SETTINGS))$(if $(call same_text,$(strip $(2)),$(file <$(TILE_SETTINGS)/$(1))),,$(file >$(TILE_SETTINGS)/$(1),$(strip $(2)))))

$(call keep_settings,synth,$(VERILOG_FILES) $(SYNTH_HDL_FRONTEND) $(ABC_CLOCK_PERIOD_IN_PS) \
  $(CORNER) $(ASAP7_USE_VT) [$(ADDER_MAP_FILE)] $(SYNTH_ARGS) $(DONT_USE_CELLS))
$(call keep_settings,floorplan,$(DIE_AREA) $(CORE_AREA) $(TILE_M5_STRAP) $(TILE_M6_STRAP) \
  $(TILE_M7_STRAP) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER))
$(call keep_settings,cts,$(CTS_ARGS) $(TILE_CLOCK_GATE_SINKS) $(TILE_CLOCK_GATE_CELL) \
  $(SLEW_MARGIN) $(CAP_MARGIN))
$(call keep_settings,place,$(PLACE_DENSITY) $(TILE_SCAN_CHAINS) $(TILE_SCAN_MAX_LENGTH) \
  $(TILE_SYNC_FIRST_STAGE) $(SETUP_SLACK_MARGIN))

$(TILE_RESULTS)/1_1_yosys_canonicalize.rtlil: $(TILE_SETTINGS)/synth
$(TILE_RESULTS)/1_synth.odb: $(TILE_DIR)/ports.sdc
$(TILE_RESULTS)/2_1_floorplan.odb: $(TILE_SETTINGS)/floorplan $(TILE_DIR)/floorplan.tcl flow/lib/scan.tcl
$(TILE_RESULTS)/3_1_place_gp_skip_io.odb: $(TILE_SETTINGS)/place
$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_DIR)/global_place.tcl flow/lib/scan.tcl
$(TILE_RESULTS)/3_4_place_resized.odb: $(TILE_DIR)/resize.tcl
$(TILE_RESULTS)/3_5_place_dp.odb: $(TILE_DIR)/detail_place.tcl
$(call keep_settings,vt_swap,$(TILE_VT_SWAP_MARGIN))
$(TILE_RESULTS)/5_3_fillcell.odb: $(TILE_SETTINGS)/vt_swap $(TILE_DIR)/vt_swap.tcl \
  $(TILE_DIR)/vt_swap_select.tcl
$(TILE_RESULTS)/4_1_cts.odb: $(TILE_SETTINGS)/cts $(TILE_DIR)/pre_clock.tcl $(TILE_DIR)/clock.tcl \
  flow/lib/clock_gates.tcl
