# Top-level flow (paros_pmu) through placement

TOP_DIR := build/paros_pmu
TOP_SCRATCH := build/flow_top
TOP_THREADS := 4

# Sources: the package first, and the wrappers' cells in place of the clock
# gate and clock mux RTL
TOP_RTL := rtl/common/paros_pkg.sv \
           $(filter-out rtl/common/paros_pkg.sv rtl/common/paros_clock_gate.sv rtl/common/paros_clock_mux.sv,$(wildcard rtl/common/*.sv)) \
           $(wildcard rtl/top/*.sv)
TOP_SLICE_RTL := rtl/slice/paros_slice_south.sv rtl/slice/paros_slice_west.sv

# Band sizes (um) and placement density
TOP_SOUTH_BAND := 46
TOP_WEST_BAND := 32
TOP_DENSITY := 0.60

# Slice power for the top's IR estimate (mW each) until the slices' own
# power runs give it
TOP_SLICE_MW := 10

# The top's share of the static drop (%)
TOP_IR_LIMIT := 2.5

# Slice abstracts: the slice's hand-off LEF once it exists, else an
# abstract of its grid database, else the planned outline, which is the
# routed slices' own, so that the top's die and grid match theirs
define top_slice_lef
$(or $(wildcard build/$(1)/views/$(1).lef),$(TOP_SCRATCH)/slices/$(1).lef)
endef
TOP_SLICE_LEFS := $(call top_slice_lef,paros_slice_south) $(call top_slice_lef,paros_slice_west)
TOP_SLICE_LIBS := $(wildcard build/paros_slice_south/views/paros_slice_south_SS.lib build/paros_slice_west/views/paros_slice_west_SS.lib)
TOP_SLICE_FAST_LIBS := $(wildcard build/paros_slice_south/views/paros_slice_south_FF.lib build/paros_slice_west/views/paros_slice_west_FF.lib)

TOP_ENV := env THREADS=$(TOP_THREADS) TOP_OUT=$(TOP_DIR) TOP_SLICE_LEFS='$(TOP_SLICE_LEFS)' \
           TOP_SLICE_LIBS='$(TOP_SLICE_LIBS)' TOP_SLICE_FAST_LIBS='$(TOP_SLICE_FAST_LIBS)' QT_QPA_PLATFORM=offscreen
TOP_OPENROAD := openroad -no_init -no_splash -exit
TOP_PYTHON := openroad -python -no_splash -exit
TOP_STAGE := scripts/stage.sh

.PHONY: top-synth top-slices top-floorplan top-pdn top-ir top-place top-check top-check-faults \
        top-place-faults top-early top-ci

top-synth:
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_STAGE) $(TOP_DIR)/1_synth.v $(TOP_DIR)/.1_synth.key \
	  "$(TOP_RTL) $(TOP_SLICE_RTL) flow/cells/paros_clock_gate.v flow/platform.tcl flow/top/synth.tcl" -- \
	  env THREADS=$(TOP_THREADS) TOP_OUT=$(TOP_DIR) TOP_RTL="$(TOP_RTL)" \
	  yosys -q -l $(TOP_DIR)/logs/1_synth.log -c flow/top/synth.tcl
	@cat $(TOP_DIR)/reports/synth_summary.txt

# Make each missing slice abstract
$(TOP_SCRATCH)/slices/%.lef: FORCE
	@mkdir -p $(TOP_SCRATCH)/slices
	@if [ -e build/$*/3_pdn.odb ]; then \
	  $(TOP_STAGE) $@ $(TOP_SCRATCH)/slices/.$*.key "build/$*/3_pdn.odb flow/top/slice_abstract.tcl" -- \
	    env SLICE_DB=build/$*/3_pdn.odb SLICE_LEF=$@ $(TOP_OPENROAD) -log $(TOP_SCRATCH)/slices/$*.log flow/top/slice_abstract.tcl; \
	else \
	  $(TOP_STAGE) $@ $(TOP_SCRATCH)/slices/.$*.key "flow/top/slice_lef.py" -- \
	    python3 flow/top/slice_lef.py --name $* --outline $(subst paros_slice_,,$*) \
	      $(if $(findstring south,$*),--width 117.77 --height 59.94,--width 59.94 --height 117.72) --output $@; \
	fi

top-slices: $(TOP_SLICE_LEFS)

top-floorplan: top-synth top-slices
	$(TOP_STAGE) $(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/.2_floorplan.key \
	  "$(TOP_DIR)/1_synth.v $(TOP_SLICE_LEFS) flow/platform.tcl flow/top/setup.tcl flow/top/floorplan.tcl flow/scan_swap.py flow/top/image.tcl" -- \
	  bash -c "$(TOP_ENV) TOP_SOUTH_BAND=$(TOP_SOUTH_BAND) TOP_WEST_BAND=$(TOP_WEST_BAND) \
	      $(TOP_OPENROAD) -log $(TOP_DIR)/logs/2_1_floorplan.log flow/top/floorplan.tcl \
	    && $(TOP_PYTHON) flow/scan_swap.py $(TOP_DIR)/1_synth_synchronizers.txt $(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/2_floorplan.odb \
	    && $(TOP_ENV) IMAGE_DB=$(TOP_DIR)/2_floorplan.odb IMAGE_PNG=$(TOP_DIR)/2_floorplan.png \
	      $(TOP_OPENROAD) -log $(TOP_DIR)/logs/2_image.log flow/top/image.tcl"

# The grid's structure is checked before the stage keeps its database
top-pdn: top-floorplan
	$(TOP_STAGE) $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/.3_pdn.key \
	  "$(TOP_DIR)/2_floorplan.odb flow/platform.tcl flow/top/setup.tcl flow/top/backend.tcl flow/top/pdn.tcl scripts/check_pdn_grid.py" -- \
	  bash -c "$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/3_pdn.log flow/top/pdn.tcl \
	    && $(TOP_PYTHON) scripts/check_pdn_grid.py $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/reports/pdn_straps.txt \
	      | tee $(TOP_DIR)/reports/pdn_check.txt; exit \$${PIPESTATUS[0]}"

top-ir: top-pdn
	$(TOP_STAGE) $(TOP_DIR)/reports/ir.txt $(TOP_DIR)/.3_ir.key \
	  "$(TOP_DIR)/3_pdn.odb flow/platform.tcl flow/top/setup.tcl flow/top/backend.tcl flow/top/ir.tcl" -- \
	  $(TOP_ENV) TOP_SLICE_MW=$(TOP_SLICE_MW) TOP_IR_LIMIT=$(TOP_IR_LIMIT) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/3_ir.log flow/top/ir.tcl
	@cat $(TOP_DIR)/reports/ir.txt

top-place: top-pdn
	$(TOP_STAGE) $(TOP_DIR)/4_place.odb $(TOP_DIR)/.4_place.key \
	  "$(TOP_DIR)/3_pdn.odb constraints/pmu_func.sdc flow/platform.tcl flow/util.tcl flow/top/setup.tcl flow/top/place.tcl flow/top/image.tcl" -- \
	  bash -c "$(TOP_ENV) TOP_SDC=constraints/pmu_func.sdc TOP_DENSITY=$(TOP_DENSITY) \
	      $(TOP_OPENROAD) -log $(TOP_DIR)/logs/4_place.log flow/top/place.tcl \
	    && $(TOP_ENV) IMAGE_DB=$(TOP_DIR)/4_place.odb IMAGE_PNG=$(TOP_DIR)/4_place.png \
	      $(TOP_OPENROAD) -log $(TOP_DIR)/logs/4_image.log flow/top/image.tcl"
	@cat $(TOP_DIR)/reports/place_timing.txt

top-check: top-place
	$(TOP_PYTHON) scripts/check_floorplan_top.py paros_pmu $(TOP_DIR)/4_place.odb --stage place

top-early: top-place
	signoff run signoff/paros_pmu.toml --early $(TOP_DIR)/4_place.odb --out build/signoff/paros_pmu.early_place

# The floorplan check must fail on a database with known faults
top-check-faults: top-place
	@mkdir -p $(TOP_SCRATCH)/faults
	$(TOP_PYTHON) tests/cases/top_floorplan_faults.py $(TOP_DIR)/4_place.odb $(TOP_SCRATCH)/faults/4_place_faults.odb

# The placement must stop on bad constraints and on overlapping banks
top-place-faults: top-pdn
	$(TOP_ENV) TOP_DENSITY=$(TOP_DENSITY) tests/cases/top_place_cases.sh $(TOP_DIR)/3_pdn.odb $(TOP_SCRATCH)/place_cases

# CI: the top through placement, held to its floorplan check, its
# placement's own checks and the early sign-off on the placed database
top-ci: top-check top-check-faults top-place-faults top-early

# Back end
# Chains 16 to 18 run through the prof_clk tree and chain 19 through hclk.
TOP_SCAN_CHAINS := prof_clk=3 hclk=1
TOP_BACKEND := flow/platform.tcl flow/util.tcl flow/top/setup.tcl flow/top/backend.tcl
TOP_SDC := constraints/pmu_func.sdc constraints/pmu_shift.sdc

# Each slice's latency behind its prof_clk pin, from its most advanced
# database, or the planned 200 ps until it has one
define top_slice_db
$(firstword $(wildcard build/$(1)/6_final.odb build/$(1)/5_cts.odb))
endef
TOP_SLICE_DBS := $(call top_slice_db,paros_slice_south) $(call top_slice_db,paros_slice_west)

.PHONY: top-scan top-latency top-cts top-repair top-grt top-route top-eco top-final top-timing top-views top-check-lef \
        top-check-lef-faults top-check-final top-check-scan-faults top-signoff flat-timing flat-timing-faults

top-scan: top-place
	$(TOP_STAGE) $(TOP_DIR)/5_1_scan.odb $(TOP_DIR)/.5_1_scan.key \
	  "$(TOP_DIR)/4_place.odb flow/top/scan_stitch.py" -- \
	  $(TOP_PYTHON) flow/top/scan_stitch.py $(TOP_DIR)/4_place.odb $(TOP_DIR)/5_1_scan.odb \
	    --chains $(TOP_SCAN_CHAINS) --first 16 --synchronizers $(TOP_DIR)/1_synth_synchronizers.txt

top-latency:
	@mkdir -p $(TOP_SCRATCH)/slices
	$(TOP_STAGE) $(TOP_SCRATCH)/slices/latency.txt $(TOP_SCRATCH)/slices/.latency.key \
	  "flow/top/slice_latency.tcl constraints/slice_func.sdc $(TOP_SLICE_DBS)" -- \
	  bash -c "rm -f $(TOP_SCRATCH)/slices/latency.txt $(TOP_SCRATCH)/slices/latency.txt.detail; \
	    for level in paros_slice_south paros_slice_west; do \
	      db=; for stage in 6_final 5_cts; do \
	        if [ -z \"\$$db\" ] && [ -e build/\$$level/\$$stage.odb ]; then db=build/\$$level/\$$stage.odb; fi; \
	      done; \
	      if [ -n \"\$$db\" ]; then \
	        env SLICE_DB=\$$db SLICE_SPEF=build/\$$level/6_final.spef LATENCY_FILE=$(TOP_SCRATCH)/slices/latency.txt \
	          $(TOP_OPENROAD) -log $(TOP_SCRATCH)/slices/\$$level.latency.log flow/top/slice_latency.tcl || exit 1; \
	      else \
	        echo \"\$$level=200\" >> $(TOP_SCRATCH)/slices/latency.txt; \
	        echo \"\$$level prof_clk 200 200 200\" >> $(TOP_SCRATCH)/slices/latency.txt.detail; \
	      fi; \
	    done"
	@cat $(TOP_SCRATCH)/slices/latency.txt

top-cts: top-scan top-latency
	$(TOP_STAGE) $(TOP_DIR)/5_2_tree.odb $(TOP_DIR)/.5_2_tree.key \
	  "$(TOP_DIR)/5_1_scan.odb $(TOP_SCRATCH)/slices/latency.txt $(TOP_BACKEND) flow/top/cts.tcl flow/top/clock_procs.tcl constraints/pmu_func.sdc" -- \
	  bash -c "$(TOP_ENV) TOP_SLICE_LATENCY=\"\$$(cat $(TOP_SCRATCH)/slices/latency.txt)\" \
	    $(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_2_tree.log flow/top/cts.tcl"
	@cat $(TOP_DIR)/reports/cts_branches.txt

# Repair the mode func at both corners, then hold in the mode shift
top-repair: top-cts
	$(TOP_STAGE) $(TOP_DIR)/5_cts.odb $(TOP_DIR)/.5_cts.key \
	  "$(TOP_DIR)/5_2_tree.odb $(TOP_BACKEND) flow/top/corners.tcl flow/top/report.tcl flow/top/repair.tcl $(TOP_SDC) $(TOP_SLICE_LIBS) $(TOP_SLICE_FAST_LIBS)" -- \
	  bash -c "$(TOP_ENV) REPAIR_INPUT=5_2_tree.odb REPAIR_OUTPUT=5_3_func.odb REPAIR_MODE=func \
	      REPAIR_NAME=5_3_func REPAIR_PARASITICS=placement \
	      $(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_3_func.log flow/top/repair.tcl \
	    && $(TOP_ENV) REPAIR_INPUT=5_3_func.odb REPAIR_OUTPUT=5_cts.odb REPAIR_MODE=shift \
	      REPAIR_NAME=5_4_shift REPAIR_PARASITICS=placement \
	      $(TOP_OPENROAD) -log $(TOP_DIR)/logs/5_4_shift.log flow/top/repair.tcl"
	@cat $(TOP_DIR)/reports/5_3_func_slack.txt $(TOP_DIR)/reports/5_4_shift_slack.txt

top-grt: top-repair
	$(TOP_STAGE) $(TOP_DIR)/6_1_grt.odb $(TOP_DIR)/.6_1_grt.key \
	  "$(TOP_DIR)/5_cts.odb $(TOP_BACKEND) flow/top/corners.tcl flow/top/report.tcl flow/top/clock_procs.tcl flow/top/route.tcl constraints/pmu_func.sdc" -- \
	  $(TOP_ENV) ROUTE_STEP=global $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_1_grt.log flow/top/route.tcl
	@cat $(TOP_DIR)/reports/6_1_grt_slack.txt

top-route: top-grt
	$(TOP_STAGE) $(TOP_DIR)/6_2_route.odb $(TOP_DIR)/.6_2_route.key \
	  "$(TOP_DIR)/6_1_grt.odb $(TOP_BACKEND) flow/top/corners.tcl flow/top/report.tcl flow/top/route.tcl constraints/pmu_func.sdc" -- \
	  $(TOP_ENV) ROUTE_STEP=detailed $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_2_route.log flow/top/route.tcl

# Fill, extract, stream the GDS with the slices' own and the kit's cells,
# and draw the layout. The SRAMs have no layout in the kit, so they stay
# empty cells.
TOP_LAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  $(TOP_SLICE_LEFS)
TOP_SLICE_GDS := $(wildcard build/paros_slice_south/views/paros_slice_south.gds build/paros_slice_west/views/paros_slice_west.gds)
TOP_LAYOUT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_GDS)
TOP_GDS_EMPTY := $(if $(word 2,$(TOP_SLICE_GDS)),fake.*,(fake|paros_slice).*)

# Repair on the extracted wires, the mode func first, then hold and slew in
# the mode shift. Each round extracts in a session of its own. The func
# round's reroute can move a slew past the limit: one configuration bus bit
# to the four slices came out at 323 ps against 320.
define top_eco
	$(TOP_STAGE) $(TOP_DIR)/$(2).odb $(TOP_DIR)/.$(2).key \
	  "$(TOP_DIR)/$(1).odb $(TOP_BACKEND) flow/top/corners.tcl flow/top/report.tcl flow/top/clock_procs.tcl flow/top/eco.tcl $(TOP_SDC)" -- \
	  bash -c "for step in extract repair; do \
	      $(TOP_ENV) ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) ECO_REPAIRS='$(4)' ECO_STEP=\$$step \
	        $(TOP_OPENROAD) -log $(TOP_DIR)/logs/$(2)_\$$step.log flow/top/eco.tcl || exit 1; \
	    done"
endef

top-eco: top-route
	$(call top_eco,6_2_route,6_3_eco,func,slew setup hold)
	$(call top_eco,6_3_eco,6_4_eco,shift,slew hold)

top-final: top-eco
	$(TOP_STAGE) $(TOP_DIR)/6_final.gds $(TOP_DIR)/.6_final.key \
	  "$(TOP_DIR)/6_4_eco.odb $(TOP_BACKEND) flow/top/finish.tcl flow/top/image.tcl $(TOP_SLICE_GDS)" -- \
	  bash -c "$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_final.log flow/top/finish.tcl \
	    && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_DIR)/klayout.lyt \
	      --lef-files $(TOP_LAYOUT_LEFS) --reference-dir $(TOP_DIR) \
	    && env GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=paros_pmu -rd in_def=$(TOP_DIR)/6_final.def \
	      -rd in_files='$(TOP_LAYOUT_GDS)' -rd seal_file= -rd layer_map= \
	      -rd out_file=$(TOP_DIR)/6_final.gds -rd tech_file=$(TOP_DIR)/klayout.lyt \
	      -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/6_final_gds.log 2>&1 \
	    && $(TOP_ENV) IMAGE_DB=$(TOP_DIR)/6_final.odb IMAGE_PNG=$(TOP_DIR)/6_final.png \
	      $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_image.log flow/top/image.tcl"

# Routed timing in each mode, and the clock table
top-timing: top-final
	$(TOP_ENV) TIMING_MODE=func $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_timing_func.log flow/top/timing.tcl
	$(TOP_ENV) TIMING_MODE=shift $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_timing_shift.log flow/top/timing.tcl
	$(TOP_ENV) TOP_SLICE_LATENCY_DETAIL=$(TOP_SCRATCH)/slices/latency.txt.detail \
	  $(TOP_OPENROAD) -log $(TOP_DIR)/logs/6_clock_table.log flow/top/clock_table.tcl

# Hand-off views: the L abstract, Liberty per corner, netlist, SPEF and
# both modes' constraints, each in a session of its own
TOP_VIEW_DIR := $(TOP_DIR)/views
top-views: top-final
	@mkdir -p $(TOP_VIEW_DIR)
	$(TOP_STAGE) $(TOP_VIEW_DIR)/paros_pmu.lef $(TOP_VIEW_DIR)/.views.key \
	  "$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef flow/top/views.tcl flow/top/lef_outline.py $(TOP_SDC) $(TOP_SLICE_LIBS)" -- \
	  bash -c "set -e; for view in SS TT FF sdc_func sdc_shift abstract; do \
	      $(TOP_ENV) VIEW_CORNER=\$$view $(TOP_OPENROAD) -log $(TOP_VIEW_DIR)/\$$view.log flow/top/views.tcl; \
	    done; \
	    cp $(TOP_DIR)/6_final.gds $(TOP_VIEW_DIR)/paros_pmu.gds; \
	    python3 flow/top/lef_outline.py $(TOP_VIEW_DIR)/paros_pmu_abstract.lef $(TOP_DIR)/reports/outline.txt \
	      $(TOP_VIEW_DIR)/paros_pmu.lef"

top-check-lef: top-views
	python3 scripts/check_lef_top.py $(TOP_VIEW_DIR)/paros_pmu.lef $(TOP_DIR)/reports/outline.txt

# The LEF check must fail on the bare abstract, which has no L and
# obstructs the notch
top-check-lef-faults: top-views
	@echo "top-check-lef-faults: the bare abstract must fail"
	@if python3 scripts/check_lef_top.py $(TOP_VIEW_DIR)/paros_pmu_abstract.lef $(TOP_DIR)/reports/outline.txt; then \
	  echo "top-check-lef-faults: FAIL, the check passed a LEF without the L"; exit 1; \
	else echo "top-check-lef-faults: ok, the check failed as it must"; fi

# Floorplan and scan check of the final layout, and its own faults
top-check-final: top-final
	$(TOP_PYTHON) scripts/check_floorplan_top.py paros_pmu $(TOP_DIR)/6_final.odb --stage final

top-check-scan-faults: top-repair
	@mkdir -p $(TOP_SCRATCH)/faults
	$(TOP_PYTHON) tests/cases/top_scan_faults.py $(TOP_DIR)/5_cts.odb $(TOP_SCRATCH)/faults/5_cts_faults.odb

# Sign-off of the top, drc last
top-signoff:
	signoff run signoff/paros_pmu.toml --out build/signoff/paros_pmu -j 4

# Flat timing across the hierarchy, one mode and corner a session
FLAT_REPORTS := $(TOP_SCRATCH)/flat
flat-timing:
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_REPORTS) \
	    sta -no_init -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_REPORTS)_$${mode}_$$corner.log 2>&1 \
	    || status=1; grep "^flat_timing:" $(FLAT_REPORTS)_$${mode}_$$corner.log; \
	done; done; exit $$status

# Flat timing of the mode func with the quadrant budget counted from the
# mean arrival of ev_clk{q} at the slices' registers. The block is signed
# off with the budget counted from the pin, so a miss here is the figure
# the target exists to report. It exits 0 once both corners have reported
# and fails only when a session could not run or measure the mean, so that
# a missing figure is never read as a result.
FLAT_QUADRANT_REPORTS := $(FLAT_REPORTS)_quadrant_mean
.PHONY: flat-timing-quadrant-mean
flat-timing-quadrant-mean:
	@mkdir -p $(FLAT_QUADRANT_REPORTS)
	@status=0; for corner in SS FF; do \
	  log=$(FLAT_QUADRANT_REPORTS)_$$corner.log; \
	  env FLAT_MODE=func FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_QUADRANT_REPORTS) FLAT_QUADRANT_REFERENCE=mean \
	    sta -no_init -threads 4 -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -q "^flat_timing: done" $$log || status=1; \
	  grep -E "^flat_timing: (func .* q[0-3] |done|FAIL)" $$log || tail -5 $$log; \
	done; exit $$status

# Flat timing must fail with every period cut in half
flat-timing-faults:
	@echo "flat-timing-faults: func at SS with every period halved must fail"
	@if env FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORTS=$(FLAT_REPORTS)_faults FLAT_PERIOD_SCALE=0.5 \
	    sta -no_init -threads 4 -exit scripts/flat_timing.tcl > $(FLAT_REPORTS)_faults.log 2>&1; then \
	  grep "^flat_timing:" $(FLAT_REPORTS)_faults.log; echo "flat-timing-faults: FAIL, halved periods passed"; exit 1; \
	else grep "^flat_timing:" $(FLAT_REPORTS)_faults.log; echo "flat-timing-faults: ok, the check failed as it must"; fi

.PHONY: FORCE
FORCE:
