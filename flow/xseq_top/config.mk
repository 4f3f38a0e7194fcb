# ORFS settings of the top xseq_top, by stage of the flow

export DESIGN_NAME = xseq_top
export DESIGN_NICKNAME = xseq_top
export PLATFORM = asap7
export FLOW_VARIANT ?= base

# Runs repeat only with a fixed thread count. The top's flow runs after the partition's,
# beside little else, so it takes 12 of the machine's 15 cores.
export NUM_CORES = 12

TOP_DIR = flow/xseq_top

# partition abstract
# The partition flow writes its abstract and timing views beside its results. Until they
# exist, make abstract-top-provisional writes a LEF and a slow Liberty of the placed
# partition into the top's own build folder, and the flow takes those.
TOP_TILE_VIEWS = build/xseq_tile/results/asap7/xseq_tile/base
TOP_TILE_PROVISIONAL = build/xseq_top/abstract
TOP_TILE_LEF ?= $(firstword $(wildcard $(TOP_TILE_VIEWS)/xseq_tile.lef) $(TOP_TILE_PROVISIONAL)/xseq_tile.lef)
export TOP_TILE_SLOW_LIB ?= $(firstword $(wildcard $(TOP_TILE_VIEWS)/xseq_tile_slow.lib) $(wildcard $(TOP_TILE_PROVISIONAL)/xseq_tile_slow.lib))
export TOP_TILE_FAST_LIB ?= $(firstword $(wildcard $(TOP_TILE_VIEWS)/xseq_tile_fast.lib) $(TOP_TILE_SLOW_LIB))
TOP_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_TILE_LEF)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIB)
# The partition's layout goes into the top's GDS; the SRAM's is the platform's.
export ADDITIONAL_GDS = $(TOP_TILE_VIEWS)/6_final.gds

# corners
# The SRAM has a typical view only, so both corners read it and the SDC derates it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIB) $(TOP_TILE_FAST_LIB)

# wire parasitics, with M8 and M9 for the flow's own drop analysis
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setup.tcl

# synthesis
# The partition is a black box here, known by its ports alone. Its ports are taken from
# its own elaboration, because yosys-slang would otherwise hand the partition's generate
# variable to the netlist as a parameter of each instance, which the timer can't read.
# Flavours and mapping follow the partition, so both levels build alike clock trees.
TOP_TILE_RTL = $(addprefix rtl/,xseq_tile_pkg.sv xseq_tile.sv xseq_walker.sv xseq_bank_arbiter.sv \
  xseq_return_xbar.sv xseq_prefetch.sv xseq_slot_emitter.sv xseq_desc_queue.sv)
TOP_TILE_PORTS = $(WORK_HOME)/xseq_tile_ports.v
export VERILOG_FILES = $(filter-out $(TOP_TILE_RTL),$(sort $(wildcard rtl/*.sv))) $(TOP_TILE_PORTS)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = xseq_tile
export SDC_FILE = $(TOP_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# The outline, macros and pins come from the partition's abstract (floorplan.tcl), which
# replaces the stock outline that this utilization sizes. The scan flops go in first, so
# that the spine is sized for them.
export CORE_UTILIZATION = 54
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/scan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/bumps.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
# The flow's port buffering is replaced by our own, which also puts every cell into its
# placement region. Timing-driven placement would strip those buffers again, and the
# regions already keep each path's cells together.
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/place_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_release.tcl

# scan chains of the top's own logic, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan.tcl
export TOP_SCAN_CHAINS = 5
export TOP_SCAN_FIRST_PORT = 64
export TOP_SCAN_MAX_LENGTH = 600
# synchronizer first stages, by the register name of their wrapper
export TOP_SCAN_SYNC_FIRST_STAGE = \.meta\M

# clock tree
# As in the partition, the tree ends at the clock gates, the registers, the SRAMs and the
# partitions' clock pins, and each gate drives at most 16 registers directly.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/pre_clock.tcl
# tck gets a tree of its own: left bare, it reached the TAP's registers with 119 ps of
# slew at TT (run top-route-r4).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {clk tck}
export TOP_CLOCK_GATE_SINKS = 16
export TOP_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export TOP_CLOCK_GATE_SPAN = 40
# The top's registers are clocked this much after the partitions' at SS (clock.tcl,
# eco.tcl); a negative lead clocks them before. The partitions then start early for
# their bank responses, and the ECO's last step moves each later with slower
# flavours, which widens its bank window (setup at SS plus hold at FF), since a
# slower buffer gains about twice as much delay at SS as at FF. On release-r2's flow
# database the ECO with the lead at -8 put two stages on the partitions' side and
# its last step had to move them earlier: windows -12.7 to +1.6 ps. With the lead at
# 27 it added none, and the windows came out -4.4 to +15.5 ps; sign-off's timing on
# that database missed only setup into partition 7's reset, by 8.9 ps.
export TOP_CLOCK_LEAD = 27
# On placement estimates (clock wires as M6, clock.tcl) the top's registers read this
# much later against the partitions' than on sign-off's extraction of the routed block.
# It was 22 ps on release-r1, with three folded stages and three plain ones, and 1 ps
# on release-r2, with five folded stages, which is the tree that the stage builds now.
export TOP_CLOCK_ESTIMATE_OFFSET = 0
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
export TOP_SDC_FILE = $(TOP_DIR)/func.sdc
# The tree stage's hold repair at 5 ps, on placement parasitics, left -20 ps at FF once
# routed (run top-route-r4). The repair after global routing now takes 15.
export HOLD_SLACK_MARGIN = 15
# Extracted slew came out up to 10% over the estimates that repair worked from.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# routing
# With the upper layers at a 10% reserve, global routing left about 20 gcell edges over,
# mostly M6 at SRAM 1's pin edge in the spine's middle, and the flow's incremental
# routing then stopped or ran without end. With no reserve on M5 to M7 (pre_route.tcl)
# it leaves none (run top-clock-folded).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/pre_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The flow's repair after global routing ran without end while the SRAMs were outside
# the spine's placement group (runs top-clock-port and top-route); global routing now
# takes seconds, so it runs again.
export SKIP_INCREMENTAL_REPAIR = 0

# Stage inputs that ORFS does not track
# A stage reruns when one of its scripts, views or settings changes. Each stage's
# settings are kept in a file that is rewritten only when they differ. Make expands
# every variable when it exports them, hence the guard on the name.
TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
TOP_SETTINGS = $(WORK_HOME)/settings/$(FLOW_VARIANT)
top_same = $(and $(findstring x$(1)x,x$(2)x),$(findstring x$(2)x,x$(1)x))
top_keep = $(if $(1),$(shell mkdir -p $(TOP_SETTINGS))$(if $(call top_same,$(strip $(2)),$(file <$(TOP_SETTINGS)/$(1))),,$(file >$(TOP_SETTINGS)/$(1),$(strip $(2)))))

$(call top_keep,synth,$(VERILOG_FILES) $(SYNTH_BLACKBOXES) $(ABC_CLOCK_PERIOD_IN_PS) $(CORNER) \
  $(ASAP7_USE_VT) [$(ADDER_MAP_FILE)] $(SYNTH_ARGS) $(DONT_USE_CELLS))
$(call top_keep,floorplan,$(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(MACRO_ROWS_HALO_X) \
  $(MACRO_ROWS_HALO_Y) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))
$(call top_keep,cts,$(CTS_ARGS) $(HOLD_SLACK_MARGIN) $(TOP_CLOCK_GATE_SINKS) $(TOP_CLOCK_GATE_CELL) $(TOP_CLOCK_GATE_SPAN) \
  $(TOP_CLOCK_LEAD) $(TOP_CLOCK_ESTIMATE_OFFSET))
$(call top_keep,route,$(GLOBAL_ROUTE_ARGS) $(SKIP_INCREMENTAL_REPAIR) $(HOLD_SLACK_MARGIN))
$(call top_keep,place,$(SLEW_MARGIN) $(CAP_MARGIN) $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(DONT_BUFFER_PORTS) \
  $(TOP_SCAN_CHAINS) $(TOP_SCAN_FIRST_PORT) $(TOP_SCAN_MAX_LENGTH) $(TOP_SCAN_SYNC_FIRST_STAGE))

$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil: $(TOP_SETTINGS)/synth
$(TOP_RESULTS)/1_synth.odb: $(TOP_DIR)/ports.sdc
# The partition's views enter with the floorplan, whose repair is the first to read them.
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_SETTINGS)/floorplan $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) \
  $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/macros.tcl $(TOP_DIR)/pins.tcl $(TOP_DIR)/setup.tcl \
  $(TOP_DIR)/scan.tcl flow/lib/scan.tcl
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(TOP_DIR)/pdn.tcl $(TOP_DIR)/bumps.tcl
$(TOP_RESULTS)/3_1_place_gp_skip_io.odb: $(TOP_SETTINGS)/place
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_DIR)/place.tcl $(TOP_DIR)/scan.tcl flow/lib/scan.tcl
$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_DIR)/place_legalize.tcl $(TOP_DIR)/place_release.tcl $(TOP_DIR)/regions.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_DIR)/pre_route.tcl $(TOP_DIR)/regions.tcl $(TOP_SETTINGS)/route
$(TOP_RESULTS)/4_1_cts.odb: $(TOP_SETTINGS)/cts $(TOP_DIR)/pre_clock.tcl $(TOP_DIR)/clock.tcl $(TOP_DIR)/regions.tcl \
  flow/lib/clock_gates.tcl

# The port list is rewritten only when it changes, so that a change inside the partition
# does not resynthesize the top.
$(TOP_TILE_PORTS): $(TOP_TILE_RTL) rtl/xseq_clock_gate.sv rtl/xseq_sync.sv
	mkdir -p $(dir $@)
	$(YOSYS_EXE) -q -p "read_liberty -lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang -D SYNTHESIS --top xseq_tile $^; blackbox xseq_tile; write_verilog -blackboxes $@.all"
	awk '/^module xseq_tile\(/,/^endmodule/' $@.all > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.all $@.new
