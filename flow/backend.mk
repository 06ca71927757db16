# Slice back end: clock tree, routing, hand-off views and clock table

BACKEND_SCRIPTS := flow/platform.tcl flow/util.tcl flow/stage_report.tcl
BACKEND_SETTINGS := flow/slice/backend.tcl
LAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LAYOUT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEW_CORNERS := SS TT FF

# Repairs of the routed ECO
# Hold alone by default. A setup ECO on the south outline resized cells
# beside scan pins, and its reroute ended with 1,725 router markers. Give
# SLICE_ECO_REPAIRS="setup hold" to try it again.
SLICE_ECO_REPAIRS ?= hold

# Clock table limits, in ps from the slice pin
# The top adds its own trunk to prof_clk, so the slice keeps about 200 ps
# of the 600 ps insertion limit.
CLOCK_LIMITS := --limit ev_clk:350:80 --limit prof_clk:200:100

.PHONY: slice-cts slice-route slice-final slice-views slice-clock-table slice-clock-table-test
slice-cts: $(SLICE_LEVELS:%=%-cts)
slice-route: $(SLICE_LEVELS:%=%-route)
slice-final: $(SLICE_LEVELS:%=%-final)
slice-views: $(SLICE_LEVELS:%=%-views)
slice-clock-table: $(SLICE_LEVELS:%=%-clock-table)

# The table must fail where a limit is missed, here an insertion limit of
# 100 ps on the routed south outline
slice-clock-table-test: paros_slice_south-final
	@mkdir -p build/backend
	! $(PYTHON_EXE) scripts/clock_table.py build/paros_slice_south/6_final.odb build/paros_slice_south/6_final.spef \
	  --sdc constraints/slice_func.sdc --limit ev_clk:100:80 --limit prof_clk:200:100 \
	  --report build/backend/clock_table_test.rpt > build/backend/clock_table_test.log 2>&1
	grep -q "FAIL ev_clk .* insertion .* over 100" build/backend/clock_table_test.log
	@echo "clock table test: the 100 ps insertion limit fails as it must"

# Back-end stages of one level
# After the tree, the functional mode is repaired first and then the shift
# mode for hold, whose paths between the two clock trees become paths of
# one clock. The routed ECO repairs the functional mode alone, because hold
# buffers on the event inputs for the shift mode break their setup in the
# functional one.
define backend_level
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-trim $(1)-final $(1)-views $(1)-clock-table

$(1)-cts: $(1)-place
	$(STAGE) build/$(1)/5_1_tree.odb build/$(1)/5_1_tree.key \
	  "build/$(1)/4_place.odb flow/cts.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	    SDC_FILE=constraints/slice_func.sdc \
	    $(OPENROAD_RUN) -log build/$(1)/5_1_tree.log flow/cts.tcl
	$(STAGE) build/$(1)/5_2_repair.odb build/$(1)/5_2_repair.key \
	  "build/$(1)/5_1_tree.odb flow/cts_repair.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	    SDC_FILE=constraints/slice_func.sdc REPAIR_INPUT=5_1_tree REPAIR_OUTPUT=5_2_repair REPAIRS="setup hold" \
	    $(OPENROAD_RUN) -log build/$(1)/5_2_repair.log flow/cts_repair.tcl
	$(STAGE) build/$(1)/5_cts.odb build/$(1)/5_cts.key \
	  "build/$(1)/5_2_repair.odb flow/cts_repair.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	    SDC_FILE=constraints/slice_shift.sdc REPAIR_INPUT=5_2_repair REPAIR_OUTPUT=5_cts REPAIRS=hold \
	    GATE_TEST_PORT=test_mode \
	    $(OPENROAD_RUN) -log build/$(1)/5_3_repair_shift.log flow/cts_repair.tcl

$(1)-grt: $(1)-cts
	$(STAGE) build/$(1)/6_1_grt.odb build/$(1)/6_1_grt.key \
	  "build/$(1)/5_cts.odb flow/route.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	    SDC_FILE=constraints/slice_func.sdc ROUTE_STEP=global \
	    $(OPENROAD_RUN) -log build/$(1)/6_1_grt.log flow/route.tcl

$(1)-route: $(1)-grt
	$(STAGE) build/$(1)/6_2_route.odb build/$(1)/6_2_route.key \
	  "build/$(1)/6_1_grt.odb flow/route.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	    SDC_FILE=constraints/slice_func.sdc ROUTE_STEP=detailed \
	    $(OPENROAD_RUN) -log build/$(1)/6_2_route.log flow/route.tcl

# A round in the mode func, then one in the mode shift
# The shift round mends the shift hold that routing takes from the ports
# and crossings, which the repair after the tree met on estimated wires.
$(1)-eco: $(1)-route
	$(STAGE) build/$(1)/6_3_eco.odb build/$(1)/6_3_eco.key \
	  "build/$(1)/6_2_route.odb flow/eco.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  bash -c "for step in extract repair; do \
	      env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	        SDC_FILE=constraints/slice_func.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	        ECO_INPUT=6_2_route ECO_OUTPUT=6_3_eco_func ECO_REPAIRS='$(SLICE_ECO_REPAIRS)' ECO_STEP=\$$$$step \
	        $(OPENROAD_RUN) -log build/$(1)/6_3_eco_func_\$$$$step.log flow/eco.tcl || exit 1; \
	    done; \
	    for step in extract repair; do \
	      env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	        SDC_FILE=constraints/slice_shift.sdc GATE_TEST_PORT=test_mode RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	        ECO_INPUT=6_3_eco_func ECO_OUTPUT=6_3_eco ECO_REPAIRS=hold ECO_HOLD_MARGIN=2 ECO_STEP=\$$$$step \
	        $(OPENROAD_RUN) -log build/$(1)/6_3_eco_shift_\$$$$step.log flow/eco.tcl || exit 1; \
	    done"

# Trim the last hold misses of the mode func by threshold swaps, which keep
# every footprint and wire
$(1)-trim: $(1)-eco
	$(STAGE) build/$(1)/6_4_trim.odb build/$(1)/6_4_trim.key \
	  "build/$(1)/6_3_eco.odb flow/eco.tcl flow/eco_trim.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  bash -c "env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	      SDC_FILE=constraints/slice_func.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	      ECO_INPUT=6_3_eco ECO_OUTPUT=6_4_trim ECO_REPAIRS=none ECO_STEP=extract \
	      $(OPENROAD_RUN) -log build/$(1)/6_4_trim_extract.log flow/eco.tcl \
	    && env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	      SDC_FILE=constraints/slice_func.sdc TRIM_INPUT=6_3_eco TRIM_OUTPUT=6_4_trim \
	      TRIM_SPEF=build/$(1)/6_4_trim_before.spef \
	      $(OPENROAD_RUN) -log build/$(1)/6_4_trim.log flow/eco_trim.tcl"

$(1)-final: $(1)-trim
	$(STAGE) build/$(1)/6_final.gds build/$(1)/6_final.key \
	  "build/$(1)/6_4_trim.odb flow/finish.tcl flow/route_image.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  bash -c "env OUTPUT_DIR=build/$(1) LEVEL_TCL=flow/slice/$(1).tcl BACKEND_TCL=$(BACKEND_SETTINGS) \
	      SDC_FILE=constraints/slice_func.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	      $(OPENROAD_RUN) -log build/$(1)/6_final.log flow/finish.tcl \
	    && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output build/$(1)/klayout.lyt \
	      --lef-files $(LAYOUT_LEFS) --reference-dir build/$(1) \
	    && klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	      -rd in_files='$(LAYOUT_GDS)' -rd seal_file= -rd layer_map= \
	      -rd out_file=build/$(1)/6_final.gds -rd tech_file=build/$(1)/klayout.lyt \
	      -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/6_final_gds.log 2>&1 \
	    && env QT_QPA_PLATFORM=offscreen IMAGE_DB=build/$(1)/6_final.odb IMAGE_PNG=build/$(1)/6_final.png \
	      $(OPENROAD_RUN) flow/route_image.tcl"

$(1)-views: $(1)-final
	@mkdir -p build/$(1)/views
	$(STAGE) build/$(1)/views/$(1).lef build/$(1)/views/$(1).key \
	  "build/$(1)/6_final.odb build/$(1)/6_final.gds flow/views.tcl $(BACKEND_SCRIPTS) $(SLICE_SETTINGS) $(BACKEND_SETTINGS) $(SLICE_SDC)" -- \
	  bash -c "set -e; for corner in $(VIEW_CORNERS); do \
	      env OUTPUT_DIR=build/$(1) DESIGN=$(1) VIEW_CORNER=\$$$$corner SDC_FILES='$(SLICE_SDC)' \
	        RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	        $(OPENROAD_RUN) -log build/$(1)/views/$(1)_\$$$$corner.log flow/views.tcl; \
	    done; \
	    cp build/$(1)/6_final.gds build/$(1)/views/$(1).gds; \
	    env OUTPUT_DIR=build/$(1) DESIGN=$(1) VIEW_CORNER=abstract SDC_FILES='$(SLICE_SDC)' \
	      $(OPENROAD_RUN) -log build/$(1)/views/$(1)_abstract.log flow/views.tcl"

$(1)-clock-table: $(1)-final
	$(PYTHON_EXE) scripts/clock_table.py build/$(1)/6_final.odb build/$(1)/6_final.spef \
	  --sdc constraints/slice_func.sdc $(CLOCK_LIMITS) --report build/$(1)/6_clock_table.rpt
endef
$(foreach level,$(SLICE_LEVELS),$(eval $(call backend_level,$(level))))
