# Top xseq_top
# Each target runs ORFS up to its stage and redoes only the stages whose inputs changed.
# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
TOP_WORK = build/xseq_top
TOP_RESULTS_DIR = $(TOP_WORK)/results/asap7/xseq_top/base
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/xseq_top/config.mk WORK_HOME=$(TOP_WORK) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
TOP_TILE_PLACED = build/xseq_tile/results/asap7/xseq_tile/base/3_place.odb

.PHONY: synth-top synth-top-netlist floorplan-top place-top place-repair-top ir-top image-top
.PHONY: abstract-top-provisional clean-top

synth-top:
	$(TOP_FLOW) synth

# The synthesized netlist alone, which needs no partition view
synth-top-netlist:
	$(TOP_FLOW) $(TOP_RESULTS_DIR)/1_2_yosys.v

floorplan-top:
	$(TOP_FLOW) floorplan

place-top:
	$(TOP_FLOW) place

# The flow's optional timing repair after placement, into 3_6_place_repair_timing.odb
place-repair-top: place-top
	$(TOP_FLOW) place_repair_timing

# Early drop map at placement, fed from the bumps
ir-top: place-top
	$(TOP_FLOW) run RUN_SCRIPT=flow/xseq_top/ir.tcl RUN_LOG_NAME_STEM=3_ir \
	  IR_ODB=$(abspath $(TOP_RESULTS_DIR))/3_place.odb IR_SDC=flow/xseq_top/func.sdc \
	  IR_BUMPS=$(abspath $(TOP_RESULTS_DIR)) IR_OUT=$(abspath $(TOP_WORK))/ir

image-top: place-top
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_ODB=$(TOP_RESULTS_DIR)/3_place.odb \
	  TOP_IMAGE=$(abspath doc/images/xseq_top_placed.png) $(TOP_OPENROAD) flow/xseq_top/image.tcl

# A LEF and a slow Liberty of the placed partition, for the top to start on before the
# partition's own views exist
abstract-top-provisional: $(TOP_TILE_PLACED)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_ABSTRACT_ODB=$(TOP_TILE_PLACED) \
	  TOP_ABSTRACT_DIR=$(TOP_WORK)/abstract $(TOP_OPENROAD) flow/xseq_top/abstract.tcl

clean-top:
	rm -rf $(TOP_WORK)

# Floorplan, scan and Vt rules of the placed top, in the flow's environment so that they
# see its settings
.PHONY: check-top-floorplan ci-top-bad
TOP_LOGS = $(TOP_WORK)/logs/asap7/xseq_top/base

check-top-floorplan:
	$(TOP_FLOW) run RUN_SCRIPT=flow/checks/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan

# The check on a placed top broken on purpose must fail, and on every item that was broken.
TOP_BAD_ODB = $(abspath $(TOP_WORK))/bad/3_place_bad.odb
TOP_BAD_ITEMS = partitions channels SRAMs "keep-out: bays and channel" "pin sides" "pin positions" \
  "top scan chains" "scan flops" "clock gate test enables" "Vt mix"
ci-top-bad:
	mkdir -p $(TOP_WORK)/bad
	$(TOP_FLOW) run RUN_SCRIPT=tests/cases/top_bad_placed.tcl RUN_LOG_NAME_STEM=bad_placed \
	  TOP_BAD_ODB=$(TOP_BAD_ODB)
	! $(TOP_FLOW) run RUN_SCRIPT=flow/checks/check_top_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_top_floorplan_bad TOP_CHECK_ODB=$(TOP_BAD_ODB)
	for name in $(TOP_BAD_ITEMS); do \
	  grep -q "^FAIL $$name " $(TOP_LOGS)/check_top_floorplan_bad.log || { echo "passed on the bad top: $$name"; exit 1; }; \
	done

# Clock tree, routing and the final database with its GDS
.PHONY: cts-top route-top final-top clock-report-top image-top-routed eco-skew-repeat
cts-top:
	$(TOP_FLOW) cts

route-top:
	$(TOP_FLOW) route

# The flow's final database, then the ECO on extracted parasitics (eco.tcl, then
# eco_vt.tcl and eco_skew.tcl on its routed result) into the variant eco, which holds
# the top's final results. The ECO is redone when its inputs' content changes.
TOP_ECO_DIR = $(TOP_WORK)/results/asap7/xseq_top/eco
TOP_ECO_INPUTS = $(TOP_RESULTS_DIR)/6_final.odb $(TOP_RESULTS_DIR)/6_final.sdc flow/xseq_top/eco.tcl \
  flow/xseq_top/eco_vt.tcl flow/xseq_top/eco_skew.tcl flow/xseq_top/extract.tcl flow/xseq_top/extract_spef.tcl flow/xseq_top/regions.tcl \
  flow/xseq_top/func.sdc flow/xseq_top/ports.sdc \
  $(wildcard build/xseq_tile/results/asap7/xseq_tile/base/xseq_tile_*.lib)
final-top:
	$(TOP_FLOW) finish
	mkdir -p $(TOP_ECO_DIR)
	cat $(TOP_ECO_INPUTS) | sha1sum > $(TOP_ECO_DIR)/inputs.new
	if cmp -s $(TOP_ECO_DIR)/inputs.new $(TOP_ECO_DIR)/inputs && [ -s $(TOP_ECO_DIR)/6_final.gds ]; then \
	  echo "ECO up to date"; \
	else \
	  rm -f $(TOP_ECO_DIR)/inputs $(TOP_ECO_DIR)/6_final.gds && \
	  cp $(TOP_RESULTS_DIR)/6_final.odb $(TOP_ECO_DIR)/6_eco_in.odb && \
	  cp $(TOP_RESULTS_DIR)/6_final.sdc $(TOP_ECO_DIR)/6_eco_in.sdc && \
	  cp $(TOP_RESULTS_DIR)/1_2_yosys.v $(TOP_ECO_DIR)/1_2_yosys.v && \
	  $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xseq_top/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xseq_top/extract_spef.tcl RUN_LOG_NAME_STEM=6_eco_spef && \
	  $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xseq_top/eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt && \
	  cp $(TOP_ECO_DIR)/6_1_fill.odb $(TOP_ECO_DIR)/6_skew_in.odb && \
	  cp $(TOP_ECO_DIR)/6_1_fill.sdc $(TOP_ECO_DIR)/6_skew_in.sdc && \
	  $(TOP_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=flow/xseq_top/eco_skew.tcl RUN_LOG_NAME_STEM=6_eco_skew && \
	  cp $(TOP_ECO_DIR)/6_1_fill.sdc $(TOP_ECO_DIR)/6_final.sdc && \
	  $(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds && \
	  mv $(TOP_ECO_DIR)/inputs.new $(TOP_ECO_DIR)/inputs; \
	fi

# Clock arrival by group of sinks and at each partition's clock pin, a corner a session
TOP_CLOCK_STAGE ?= 4_1_cts
clock-report-top:
	for corner in slow fast; do \
	  $(TOP_FLOW) run RUN_SCRIPT=flow/xseq_top/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CORNERS=$$corner CLOCK_REPORT_ODB=$(abspath $(if $(filter 6_final,$(TOP_CLOCK_STAGE)),$(TOP_ECO_DIR),$(TOP_RESULTS_DIR)))/$(TOP_CLOCK_STAGE).odb \
	    || exit 1; \
	done

image-top-routed: final-top
	QT_QPA_PLATFORM=offscreen TOP_IMAGE_ODB=$(TOP_ECO_DIR)/6_final.odb \
	  TOP_IMAGE=$(abspath doc/images/xseq_top_routed.png) $(TOP_OPENROAD) flow/xseq_top/image.tcl

# The ECO's last step again, on the same input and at the same thread count, in the
# variant eco_repeat. Its swaps, margins and hold mends must match the first run's.
TOP_REPEAT_DIR = $(TOP_WORK)/results/asap7/xseq_top/eco_repeat
eco-skew-repeat:
	mkdir -p $(TOP_REPEAT_DIR)
	cp $(TOP_ECO_DIR)/6_skew_in.odb $(TOP_ECO_DIR)/6_skew_in.sdc $(TOP_ECO_DIR)/6_1_fill.spef $(TOP_REPEAT_DIR)/
	$(TOP_FLOW) FLOW_VARIANT=eco_repeat run RUN_SCRIPT=flow/xseq_top/eco_skew.tcl RUN_LOG_NAME_STEM=6_eco_skew
	scripts/eco_repeat.sh $(TOP_WORK)/logs/asap7/xseq_top/eco/6_eco_skew.log \
	  $(TOP_WORK)/logs/asap7/xseq_top/eco_repeat/6_eco_skew.log
