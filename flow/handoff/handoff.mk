# Hand-off views from the final databases of a make signoff run (make handoff HANDOFF_RUN=NAME)

HANDOFF_RUN ?=
HANDOFF_COMMIT ?= $(shell git rev-parse HEAD)
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_TILE_RESULTS ?= build/xseq_tile/results/asap7/xseq_tile/base
HANDOFF_TOP_RESULTS ?= build/xseq_top/results/asap7/xseq_top/eco
HANDOFF_TOP_BUMPS ?= build/xseq_top/results/asap7/xseq_top/base/bumps.csv
HANDOFF_TILE_SIGNOFF ?= build/signoff/xseq_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/xseq_top

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 3 -exit
HANDOFF_STA = sta -no_init -no_splash -threads 3 -exit
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_SRAM_LIB = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib

# corners
# Each corner reads the kit's cells of all three flavours, the SRAM's typical view and,
# at the top, the partition's view of that corner. Sign-off extracts once, so its SS,
# TT and FF parasitics are the same file under three names.
HANDOFF_CORNERS = slow typical fast
HANDOFF_EXTRACTION_slow = SS
HANDOFF_EXTRACTION_typical = TT
HANDOFF_EXTRACTION_fast = FF
handoff_kit = $(foreach flavour,LVT RVT SLVT,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  OA_$(flavour)_$(1)_nldm_211120.lib.gz SEQ_$(flavour)_$(1)_nldm_220123.lib SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz))
handoff_tile_libs = $(foreach corner,$(1),HANDOFF_LIBS_$(corner)='$(call handoff_kit,$(HANDOFF_EXTRACTION_$(corner)))' \
  HANDOFF_SPEF_$(corner)=$(HANDOFF_TILE_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef)
handoff_top_libs = $(foreach corner,$(1),HANDOFF_LIBS_$(corner)='$(call handoff_kit,$(HANDOFF_EXTRACTION_$(corner))) \
  $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE_RESULTS)/xseq_tile_$(corner).lib' \
  HANDOFF_SPEF_$(corner)=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef)

# Each tool's output goes to its log, whose end is shown when the tool fails.
handoff_log = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# files of the hand-off
HANDOFF_NAMES = gds/xseq_tile.gds gds/xseq_top.gds lef/xseq_tile.lef lef/xseq_top.lef \
  $(foreach corner,$(HANDOFF_CORNERS),lib/xseq_tile_$(corner).lib lib/xseq_top_$(corner).lib \
    lib/xseq_top_$(corner).check.txt lib/xseq_top_$(corner).budgets.csv) \
  netlist/xseq_tile.v netlist/xseq_top.v netlist/xseq_tile.pg.v netlist/xseq_top.pg.v \
  $(foreach level,xseq_tile xseq_top,$(foreach extraction,SS TT FF,spef/$(level)_$(extraction).spef)) \
  $(foreach level,xseq_tile xseq_top,$(foreach mode,func shift,sdc/$(level)_$(mode).sdc)) \
  ir/ir_report.txt

.PHONY: handoff handoff-run
handoff: handoff-run $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_NAMES))
	python3 flow/handoff/manifest.py --dir $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' --commit $(HANDOFF_COMMIT) \
	  --scripts "$$(git rev-parse HEAD)$$(git status --porcelain flow/handoff | grep -q . && echo ' with local changes')" \
	  --tile-results $(HANDOFF_TILE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) --bumps $(HANDOFF_TOP_BUMPS) \
	  --tile-signoff $(HANDOFF_TILE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_NAMES)
	if grep -L '^PASS$$' $(HANDOFF_DIR)/lib/xseq_top_*.check.txt $(HANDOFF_DIR)/ir/ir_report.txt | grep .; then \
	  echo "handoff: the checks in the files above failed"; exit 1; \
	fi

handoff-run:
	@test -n '$(HANDOFF_RUN)' || { echo "handoff: name the make signoff run with HANDOFF_RUN"; exit 1; }
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc ir)

# copies
$(HANDOFF_DIR)/gds/xseq_tile.gds: $(HANDOFF_TILE_RESULTS)/6_final.gds | handoff-run
	cp $< $@
$(HANDOFF_DIR)/lef/xseq_tile.lef: $(HANDOFF_TILE_RESULTS)/xseq_tile.lef | handoff-run
	cp $< $@
$(HANDOFF_DIR)/lib/xseq_tile_%.lib: $(HANDOFF_TILE_RESULTS)/xseq_tile_%.lib | handoff-run
	cp $< $@
$(HANDOFF_DIR)/netlist/xseq_tile.v: $(HANDOFF_TILE_RESULTS)/6_final.v | handoff-run
	cp $< $@
$(HANDOFF_DIR)/netlist/xseq_top.v: $(HANDOFF_TOP_RESULTS)/6_final.v | handoff-run
	cp $< $@
$(HANDOFF_DIR)/spef/xseq_tile_%.spef: $(HANDOFF_TILE_SIGNOFF)/parasitics/%.spef | handoff-run
	cp $< $@
$(HANDOFF_DIR)/spef/xseq_top_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef | handoff-run
	cp $< $@

# top GDS with the partitions and SRAMs
$(HANDOFF_DIR)/gds/xseq_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TILE_RESULTS)/6_final.gds \
  flow/handoff/gds.py | handoff-run
	$(HANDOFF_PYTHON) flow/handoff/gds.py $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TILE_RESULTS)/6_final.gds \
	  $(HANDOFF_PLATFORM)/lef/fakeram_256x64.lef $(HANDOFF_PLATFORM)/KLayout/asap7.lyt $@.new $(call handoff_log,gds_xseq_top)
	mv $@.new $@

# top LEF
$(HANDOFF_DIR)/lef/xseq_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_BUMPS) flow/handoff/lef.tcl | handoff-run
	HANDOFF_ODB=$< HANDOFF_BUMPS=$(HANDOFF_TOP_BUMPS) HANDOFF_OUT=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff/lef.tcl $(call handoff_log,lef_xseq_top)
	mv $@.new $@

# netlists with supply pins
$(HANDOFF_DIR)/netlist/xseq_tile.pg.v: $(HANDOFF_TILE_RESULTS)/6_final.odb flow/handoff/netlist.tcl | handoff-run
	HANDOFF_ODB=$< HANDOFF_OUT=$@.new $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl $(call handoff_log,netlist_xseq_tile)
	mv $@.new $@
$(HANDOFF_DIR)/netlist/xseq_top.pg.v: $(HANDOFF_TOP_RESULTS)/6_final.odb flow/handoff/netlist.tcl | handoff-run
	HANDOFF_ODB=$< HANDOFF_OUT=$@.new $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl $(call handoff_log,netlist_xseq_top)
	mv $@.new $@

# flat SDC of each mode, read back on the netlist alone
$(HANDOFF_DIR)/sdc/xseq_tile_%.sdc: $(HANDOFF_TILE_RESULTS)/6_final.odb $(HANDOFF_TILE_RESULTS)/6_final.v \
  $(foreach extraction,SS TT FF,$(HANDOFF_TILE_SIGNOFF)/parasitics/$(extraction).spef) \
  flow/xseq_tile/%.sdc flow/xseq_tile/ports.sdc flow/handoff/sdc.tcl | handoff-run
	HANDOFF_CORNERS='$(HANDOFF_CORNERS)' $(call handoff_tile_libs,$(HANDOFF_CORNERS)) HANDOFF_ODB=$< \
	  HANDOFF_MODE_SDC=flow/xseq_tile/$*.sdc HANDOFF_OUT=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl $(call handoff_log,sdc_xseq_tile_$*)
	HANDOFF_CORNERS=slow $(call handoff_tile_libs,slow) HANDOFF_NETLIST=$(HANDOFF_TILE_RESULTS)/6_final.v \
	  HANDOFF_DESIGN=xseq_tile HANDOFF_SDC=$@.new \
	  $(HANDOFF_STA) flow/handoff/sdc_read.tcl $(call handoff_log,sdc_read_xseq_tile_$*)
	! grep -i 'not found\|error' $(HANDOFF_LOGS)/sdc_read_xseq_tile_$*.log
	mv $@.new $@
$(HANDOFF_DIR)/sdc/xseq_top_%.sdc: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.v \
  $(foreach extraction,SS TT FF,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(extraction).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_RESULTS)/xseq_tile_$(corner).lib) \
  flow/xseq_top/%.sdc flow/xseq_top/ports.sdc flow/handoff/sdc.tcl | handoff-run
	HANDOFF_CORNERS='$(HANDOFF_CORNERS)' $(call handoff_top_libs,$(HANDOFF_CORNERS)) HANDOFF_ODB=$< \
	  HANDOFF_MODE_SDC=flow/xseq_top/$*.sdc HANDOFF_OUT=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl $(call handoff_log,sdc_xseq_top_$*)
	HANDOFF_CORNERS=slow $(call handoff_top_libs,slow) HANDOFF_NETLIST=$(HANDOFF_TOP_RESULTS)/6_final.v \
	  HANDOFF_DESIGN=xseq_top HANDOFF_SDC=$@.new \
	  $(HANDOFF_STA) flow/handoff/sdc_read.tcl $(call handoff_log,sdc_read_xseq_top_$*)
	! grep -i 'not found\|error' $(HANDOFF_LOGS)/sdc_read_xseq_top_$*.log
	mv $@.new $@

# top timing model of each corner in an OpenROAD run of its own, then its check against the
# timer and against the budgets of the flat functional SDC, beside the layout's slacks
# under those budgets
$(HANDOFF_DIR)/lib/xseq_top_%.lib: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_DIR)/sdc/xseq_top_func.sdc \
  $(foreach extraction,SS TT FF,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(extraction).spef) \
  $(HANDOFF_TILE_RESULTS)/xseq_tile_%.lib flow/handoff/top_model.tcl flow/handoff/top_views.sdc | handoff-run
	HANDOFF_CORNERS=$* $(call handoff_top_libs,$*) HANDOFF_ODB=$< HANDOFF_LIB=$@.new \
	  HANDOFF_FLAT_SDC=$(HANDOFF_DIR)/sdc/xseq_top_func.sdc HANDOFF_TIMES=$(HANDOFF_LOGS)/xseq_top_$*.times.csv \
	  $(HANDOFF_OPENROAD) flow/handoff/top_model.tcl $(call handoff_log,lib_xseq_top_$*)
	mv $@.new $@
.PRECIOUS: $(HANDOFF_LOGS)/xseq_top_%.ports.csv
$(HANDOFF_LOGS)/xseq_top_%.ports.csv: $(HANDOFF_DIR)/sdc/xseq_top_func.sdc $(HANDOFF_TOP_RESULTS)/6_final.odb \
  $(foreach extraction,SS TT FF,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(extraction).spef) flow/handoff/port_slacks.tcl
	HANDOFF_CORNERS=$* $(call handoff_top_libs,$*) HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  HANDOFF_FLAT_SDC=$< HANDOFF_OUT=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff/port_slacks.tcl $(call handoff_log,ports_xseq_top_$*)
	mv $@.new $@
$(HANDOFF_DIR)/lib/xseq_top_%.check.txt $(HANDOFF_DIR)/lib/xseq_top_%.budgets.csv: $(HANDOFF_DIR)/lib/xseq_top_%.lib \
  $(HANDOFF_LOGS)/xseq_top_%.ports.csv $(HANDOFF_TOP_RESULTS)/6_final.v flow/handoff/check.tcl
	HANDOFF_CORNERS=$* $(call handoff_top_libs,$*) HANDOFF_LIB=$< HANDOFF_NETLIST=$(HANDOFF_TOP_RESULTS)/6_final.v \
	  HANDOFF_FLAT_SDC=$(HANDOFF_DIR)/sdc/xseq_top_func.sdc HANDOFF_TIMES=$(HANDOFF_LOGS)/xseq_top_$*.times.csv \
	  HANDOFF_WORK=$(HANDOFF_LOGS) HANDOFF_LAYOUT_SLACKS=$(HANDOFF_LOGS)/xseq_top_$*.ports.csv \
	  HANDOFF_REPORT=$(HANDOFF_DIR)/lib/xseq_top_$*.budgets.csv \
	  HANDOFF_SUMMARY=$(HANDOFF_DIR)/lib/xseq_top_$*.check.txt \
	  $(HANDOFF_STA) flow/handoff/check.tcl $(call handoff_log,check_xseq_top_$*)

# drop per rail
$(HANDOFF_DIR)/ir/ir_report.txt: $(HANDOFF_TILE_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json \
  flow/handoff/ir.py scripts/ir_report/ir_report.py | handoff-run
	python3 flow/handoff/ir.py $(HANDOFF_TILE_SIGNOFF) $(HANDOFF_TOP_SIGNOFF) > $@.new
	mv $@.new $@
