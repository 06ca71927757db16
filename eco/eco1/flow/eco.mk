# Functional ECO on the routed top of release 1.1
# Release 1.1's top (build/paros_pmu) is the start and stays as built. The
# ECO's stages write build/paros_pmu_eco1, under the top's file names from
# 6_4_eco on, so that the top's finishing, views and checks read it with
# TOP_OUT set there.

ECO_NAME := paros_pmu_eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_DESIGN_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
ECO_ENV := env THREADS=$(TOP_THREADS) TOP_OUT=$(ECO_DIR) TOP_SLICE_LEFS='$(TOP_SLICE_LEFS)' \
           TOP_SLICE_LIBS='$(TOP_SLICE_LIBS)' TOP_SLICE_FAST_LIBS='$(TOP_SLICE_FAST_LIBS)' QT_QPA_PLATFORM=offscreen
ECO_BACKEND := $(TOP_BACKEND) flow/top/corners.tcl flow/top/report.tcl flow/top/eco_procs.tcl

.PHONY: eco-sources eco-synth eco-patch eco-place eco-repair eco-final eco-timing eco-views eco

# Copy the design and its bench, and apply the patches
eco-sources:
	$(TOP_STAGE) $(ECO_SRC)/design.json $(ECO_DIR)/.src.key \
	  "design.json $(ECO_PATCHES) scripts/eco_sources.py $(ECO_DESIGN_FILES)" -- \
	  python3 scripts/eco_sources.py --output $(ECO_SRC) $(ECO_PATCHES)

# Synthesize the patched RTL as the top is synthesized
eco-synth: eco-sources
	@mkdir -p $(ECO_DIR)/logs
	$(TOP_STAGE) $(ECO_DIR)/1_synth.v $(ECO_DIR)/.1_synth.key \
	  "$(ECO_TOP_RTL) $(TOP_SLICE_RTL) flow/cells/paros_clock_gate.v flow/platform.tcl flow/top/synth.tcl" -- \
	  env THREADS=$(TOP_THREADS) TOP_OUT=$(ECO_DIR) TOP_RTL="$(ECO_TOP_RTL)" \
	  yosys -q -l $(ECO_DIR)/logs/1_synth.log -c flow/top/synth.tcl
	@cat $(ECO_DIR)/reports/synth_summary.txt

# Copy the changed registers' cones into the release's routed top. Give
# ECO_START= to take the release's top as it lies, without its stages.
ECO_START ?= top-final
eco-patch: eco-synth $(ECO_START)
	@mkdir -p $(ECO_DIR)/reports
	@cp $(TOP_DIR)/reports/outline.txt $(ECO_DIR)/reports/outline.txt
	$(TOP_STAGE) $(ECO_DIR)/7_1_patch.odb $(ECO_DIR)/.7_1_patch.key \
	  "$(TOP_DIR)/6_final.odb $(TOP_DIR)/1_synth.v $(ECO_DIR)/1_synth.v flow/top/eco_patch.py flow/top/eco_netlist.py" -- \
	  $(TOP_PYTHON) flow/top/eco_patch.py --start $(TOP_DIR)/6_final.odb --old $(TOP_DIR)/1_synth.v \
	    --new $(ECO_DIR)/1_synth.v --liberty $(ECO_LIBERTY) --output $(ECO_DIR)/7_1_patch.odb \
	    --report $(ECO_DIR)/reports/eco_patch.json

# Place the patch in free sites around the locked release cells, and route it
eco-place: eco-patch
	$(TOP_STAGE) $(ECO_DIR)/7_2_place.odb $(ECO_DIR)/.7_2_place.key \
	  "$(ECO_DIR)/7_1_patch.odb $(ECO_BACKEND) flow/top/eco_route.tcl" -- \
	  $(ECO_ENV) ECO_INPUT=7_1_patch ECO_OUTPUT=7_2_place \
	    $(TOP_OPENROAD) -log $(ECO_DIR)/logs/7_2_place.log flow/top/eco_route.tcl

# Repair the patch's paths on the extracted wires, the mode func, then shift
define eco_round
	$(TOP_STAGE) $(ECO_DIR)/$(2).odb $(ECO_DIR)/.$(2).key \
	  "$(ECO_DIR)/$(1).odb $(ECO_BACKEND) flow/top/eco_repair.tcl $(TOP_SDC)" -- \
	  bash -c "for step in extract repair; do \
	      $(ECO_ENV) ECO_STEP=\$$step ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_MODE=$(3) \
	        $(TOP_OPENROAD) -log $(ECO_DIR)/logs/$(2)_\$$step.log flow/top/eco_repair.tcl || exit 1; \
	    done"
endef

eco-repair: eco-place
	$(call eco_round,7_2_place,7_3_func,func)
	$(call eco_round,7_3_func,6_4_eco,shift)

# Fill, extract, stream the GDS and draw the layout, as for the top
eco-final: eco-repair
	$(TOP_STAGE) $(ECO_DIR)/6_final.gds $(ECO_DIR)/.6_final.key \
	  "$(ECO_DIR)/6_4_eco.odb $(TOP_BACKEND) flow/top/finish.tcl flow/top/image.tcl flow/top/eco_image.py $(TOP_SLICE_GDS)" -- \
	  bash -c "$(ECO_ENV) $(TOP_OPENROAD) -log $(ECO_DIR)/logs/6_final.log flow/top/finish.tcl \
	    && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(ECO_DIR)/klayout.lyt \
	      --lef-files $(TOP_LAYOUT_LEFS) --reference-dir $(ECO_DIR) \
	    && env GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=paros_pmu -rd in_def=$(ECO_DIR)/6_final.def \
	      -rd in_files='$(TOP_LAYOUT_GDS)' -rd seal_file= -rd layer_map= \
	      -rd out_file=$(ECO_DIR)/6_final.gds -rd tech_file=$(ECO_DIR)/klayout.lyt \
	      -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
	    && $(ECO_ENV) IMAGE_DB=$(ECO_DIR)/6_final.odb IMAGE_PNG=$(ECO_DIR)/6_final.png \
	      $(TOP_OPENROAD) -log $(ECO_DIR)/logs/6_image.log flow/top/image.tcl \
	    && $(PYTHON_EXE) flow/top/eco_image.py $(ECO_DIR)/6_final.def $(ECO_DIR)/start_cells.txt \
	      $(ECO_DIR)/6_final_patch.png --report $(ECO_DIR)/reports/patch_cells.json \
	      --macro_lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_SLICE_LEFS)"

# Routed timing in each mode, and the clock table
eco-timing: eco-final
	$(ECO_ENV) TIMING_MODE=func $(TOP_OPENROAD) -log $(ECO_DIR)/logs/6_timing_func.log flow/top/timing.tcl
	$(ECO_ENV) TIMING_MODE=shift $(TOP_OPENROAD) -log $(ECO_DIR)/logs/6_timing_shift.log flow/top/timing.tcl
	$(ECO_ENV) TOP_SLICE_LATENCY_DETAIL=$(TOP_SCRATCH)/slices/latency.txt.detail \
	  $(TOP_OPENROAD) -log $(ECO_DIR)/logs/6_clock_table.log flow/top/clock_table.tcl

# Hand-off views of the ECO'd top, each in a session of its own
eco-views: eco-final
	@mkdir -p $(ECO_DIR)/views
	$(TOP_STAGE) $(ECO_DIR)/views/paros_pmu.lef $(ECO_DIR)/views/.views.key \
	  "$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef flow/top/views.tcl flow/top/lef_outline.py $(TOP_SDC) $(TOP_SLICE_LIBS)" -- \
	  bash -c "set -e; for view in SS TT FF sdc_func sdc_shift abstract; do \
	      $(ECO_ENV) VIEW_CORNER=\$$view $(TOP_OPENROAD) -log $(ECO_DIR)/views/\$$view.log flow/top/views.tcl; \
	    done; \
	    cp $(ECO_DIR)/6_final.gds $(ECO_DIR)/views/paros_pmu.gds; \
	    python3 flow/top/lef_outline.py $(ECO_DIR)/views/paros_pmu_abstract.lef $(ECO_DIR)/reports/outline.txt \
	      $(ECO_DIR)/views/paros_pmu.lef"

eco: eco-views

# Release 1.1 as rebuilt: its netlists, layouts and parasitics against the
# hashes of a build at the release's commit
RELEASE_MANIFEST := runs/release_1_1.sha256
.PHONY: release-rebuilt release-hashes release-rebuilt-test
release-rebuilt:
	python3 scripts/release_hashes.py $(RELEASE_MANIFEST)

release-hashes:
	python3 scripts/release_hashes.py $(RELEASE_MANIFEST) --write

# The comparison must fail when one hash differs
release-rebuilt-test:
	@mkdir -p $(SIGNOFF_SELFTEST_DIR)
	@echo "release-rebuilt-test: a manifest with one hash changed must fail"
	@sed '0,/^[0-9a-f]/s/^[0-9a-f]/x/' $(RELEASE_MANIFEST) > $(SIGNOFF_SELFTEST_DIR)/release_bad.sha256
	@python3 scripts/release_hashes.py $(SIGNOFF_SELFTEST_DIR)/release_bad.sha256 > $(SIGNOFF_SELFTEST_DIR)/release_bad.log; \
	status=$$?; tail -n 1 $(SIGNOFF_SELFTEST_DIR)/release_bad.log; \
	if [ $$status -eq 1 ]; then echo "release-rebuilt-test: ok, the comparison failed as it must"; \
	else echo "release-rebuilt-test: FAIL, exit $$status where 1 was expected"; exit 1; fi

# The [frozen] exceptions of the ECO's sign-off, written from the patch's
# record, and their comparison with this build's patch
.PHONY: eco-frozen-except eco-frozen-check eco-frozen-check-test
eco-frozen-except: eco-patch
	python3 scripts/eco_frozen.py $(ECO_DIR)/reports/eco_patch.json signoff/paros_pmu_eco1.toml --write

eco-frozen-check:
	python3 scripts/eco_frozen.py $(ECO_DIR)/reports/eco_patch.json signoff/paros_pmu_eco1.toml

# The comparison must fail on a configuration with one exception dropped
eco-frozen-check-test:
	@mkdir -p $(SIGNOFF_SELFTEST_DIR)
	@echo "eco-frozen-check-test: a configuration with one exception dropped must fail"
	@awk '/^  "/ && !done {done = 1; next} {print}' signoff/paros_pmu_eco1.toml > $(SIGNOFF_SELFTEST_DIR)/eco_frozen_bad.toml
	@python3 scripts/eco_frozen.py $(ECO_DIR)/reports/eco_patch.json $(SIGNOFF_SELFTEST_DIR)/eco_frozen_bad.toml; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "eco-frozen-check-test: ok, the comparison failed as it must"; \
	else echo "eco-frozen-check-test: FAIL, exit $$status where 1 was expected"; exit 1; fi

# Flat timing across the hierarchy with the ECO'd top, one mode and corner
# a session
ECO_FLAT_REPORTS := $(ECO_DIR)/flat
.PHONY: flat-timing-eco
flat-timing-eco:
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  env FLAT_TOP_DIR=$(ECO_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(ECO_FLAT_REPORTS) \
	    sta -no_init -threads 4 -exit scripts/flat_timing.tcl > $(ECO_FLAT_REPORTS)_$${mode}_$$corner.log 2>&1 \
	    || status=1; grep "^flat_timing:" $(ECO_FLAT_REPORTS)_$${mode}_$$corner.log; \
	done; done; exit $$status
