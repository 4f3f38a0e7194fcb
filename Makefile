# Ezhou-XSEQ build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all model ci signoff equivalence
all: place-tile

# Partition xseq_tile
# Each target runs ORFS up to its stage and redoes only the stages whose inputs
# changed. The platform overwrites DONT_USE_CELLS, so it goes on make's command line:
# DFFHQx4 has no scan twin, and the ICG and SDF cells come only from the RTL and scan.
TILE_WORK = build/xseq_tile
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/xseq_tile/config.mk WORK_HOME=$(TILE_WORK) \
  DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: synth-tile floorplan-tile place-tile ci-tile-place check-tile-placed check-tile-floorplan
.PHONY: image-tile abstract-tile abstract-tile-placed clean-tile ci-tile-bad clock-report-tile
.PHONY: cts-tile route-tile final-tile image-tile-routed

synth-tile:
	$(TILE_FLOW) synth

floorplan-tile:
	$(TILE_FLOW) floorplan

place-tile:
	$(TILE_FLOW) place
	$(MAKE) --no-print-directory check-tile-floorplan

# CI: through placement, then the flow and floorplan checks
ci-tile-place:
	$(TILE_FLOW) place
	$(MAKE) --no-print-directory check-tile-placed check-tile-floorplan

# The checks run in the flow's environment, so they see its settings.
TILE_MODES = flow func shift
check-tile-placed:
	for mode in $(TILE_MODES); do \
	  $(TILE_FLOW) run RUN_SCRIPT=flow/checks/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    TILE_CHECK_SDC=flow/xseq_tile/$$mode.sdc || exit 1; \
	done

# The same checks on a placed database and constraints broken on purpose must fail.
TILE_BAD_ODB = $(abspath $(TILE_WORK))/bad/3_place_bad.odb
ci-tile-bad:
	mkdir -p $(TILE_WORK)/bad
	$(TILE_FLOW) run RUN_SCRIPT=tests/cases/tile_bad_placed.tcl RUN_LOG_NAME_STEM=bad_placed \
	  TILE_BAD_ODB=$(TILE_BAD_ODB)
	! $(TILE_FLOW) run RUN_SCRIPT=flow/checks/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_bad \
	  TILE_CHECK_SDC=tests/cases/tile_bad.sdc TILE_CHECK_ODB=$(TILE_BAD_ODB)
	! $(TILE_FLOW) run RUN_SCRIPT=flow/checks/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  TILE_CHECK_ODB=$(TILE_BAD_ODB)

check-tile-floorplan:
	$(TILE_FLOW) run RUN_SCRIPT=flow/checks/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Views for the top: the LEF, and a Liberty view of each corner written in a session of
# its own, so that each has its own clock to output. CI builds them from the placed
# database, and the release from the routed one.
abstract-tile-placed:
	$(TILE_FLOW) place
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typical

abstract-tile: final-tile
	for corner in slow fast typical; do \
	  $(TILE_FLOW) run RUN_SCRIPT=flow/xseq_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner || exit 1; \
	done

# Clock tree, routing and the final database with its GDS
cts-tile:
	$(TILE_FLOW) cts

route-tile:
	$(TILE_FLOW) route

final-tile:
	$(TILE_FLOW) finish

image-tile:
	$(TILE_FLOW) place
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) run RUN_SCRIPT=flow/xseq_tile/image.tcl RUN_LOG_NAME_STEM=image \
	  TILE_IMAGE_STAGE=3_place TILE_IMAGE=$(abspath doc/images/xseq_tile_placed.png)

image-tile-routed: final-tile
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) run RUN_SCRIPT=flow/xseq_tile/image.tcl RUN_LOG_NAME_STEM=image_routed \
	  TILE_IMAGE_STAGE=6_final TILE_IMAGE=$(abspath doc/images/xseq_tile_routed.png)

# Clock arrival by group of sinks, at each corner in a session of its own
TILE_CLOCK_STAGE ?= 4_1_cts
clock-report-tile:
	for corner in slow fast; do \
	  $(TILE_FLOW) run RUN_SCRIPT=flow/xseq_tile/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    CORNERS=$$corner CLOCK_REPORT_ODB=$(abspath $(TILE_WORK))/results/asap7/xseq_tile/base/$(TILE_CLOCK_STAGE).odb \
	    || exit 1; \
	done

clean-tile:
	rm -rf $(TILE_WORK)

# Top level
# The top's own targets stand in their own file.
-include flow/xseq_top/targets.mk

# Project
model:
	model/murphi/run.sh

ci:
	scripts/ci.sh

# Mutant 19 of the top's mutation check (derive_second without !pop) proved equivalent as
# the walkers read the queue, and a line that does change the queue, which must fail.
equivalence:
	tests/equivalence/run.sh
	tests/equivalence/run.sh "1'b0" > build/equivalence_changed.log 2>&1; status=$$?; \
	  cat build/equivalence_changed.log; \
	  test $$status -ne 0 && grep -q "queue search: FAIL" build/equivalence_changed.log && \
	  grep -q "failed assertion" build/equivalence_changed.log

signoff:
	scripts/signoff.sh

# Hand-off views of both levels from a make signoff run (make handoff HANDOFF_RUN=NAME)
include flow/handoff/handoff.mk
