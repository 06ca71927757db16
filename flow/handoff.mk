# Hand-off views and the per-region clock table

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_RUN ?= the flow at commit $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain \
  --untracked-files=no -- flow rtl constraints 2> /dev/null), with local changes)
HANDOFF_SLICES := paros_slice_south paros_slice_west
HANDOFF_LEVELS := $(HANDOFF_SLICES) paros_pmu
HANDOFF_CORNERS := SS TT FF
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit
HANDOFF_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Outlines of the RTL freeze (um), and the inner corner of the top's notch
HANDOFF_OUTLINE_paros_slice_south := --outline 117.77,59.94
HANDOFF_OUTLINE_paros_slice_west := --outline 59.94,117.72
HANDOFF_OUTLINE_paros_pmu := --outline 255.74,325.62 --notch 107.57,121.23

# Where each level's build lies
HANDOFF_SOURCE_paros_slice_south := build/paros_slice_south
HANDOFF_SOURCE_paros_slice_west := build/paros_slice_west
HANDOFF_SOURCE_paros_pmu := build/paros_pmu

HANDOFF_SDC_paros_slice_south := constraints/slice
HANDOFF_SDC_paros_slice_west := constraints/slice
HANDOFF_SDC_paros_pmu := constraints/pmu

.PHONY: views handoff handoff-views handoff-check handoff-selftest clock-table-doc clock-table-doc-test \
        $(HANDOFF_LEVELS:%=handoff-%) $(HANDOFF_LEVELS:%=handoff-check-%)

views: handoff

handoff: handoff-check

handoff-views: $(HANDOFF_LEVELS:%=handoff-%)

handoff-check: $(HANDOFF_LEVELS:%=handoff-check-%)
	@echo "handoff: every level's views read back in $(HANDOFF_DIR)"

# Refuse views older than the key of their level's final stage, which the
# flow writes when that stage is done
define handoff_fresh
	@key=$$(ls $(HANDOFF_SOURCE_$(1))/6_final.key $(HANDOFF_SOURCE_$(1))/.6_final.key 2> /dev/null | head -1); \
	if [ -z "$$key" ]; then echo "handoff: $(1): the final stage has no key; build the level first"; exit 1; fi; \
	for view in $(2); do \
	  if [ ! -e $(HANDOFF_SOURCE_$(1))/views/$$view ]; then echo "handoff: $(1): $(HANDOFF_SOURCE_$(1))/views/$$view is missing"; exit 1; fi; \
	  if [ $$key -nt $(HANDOFF_SOURCE_$(1))/views/$$view ]; then \
	    echo "handoff: $(1): $$view is older than the final stage; make the level's views again"; exit 1; fi; \
	done
endef

# Write a level's timing view of each corner, each in a session of its own,
# with its clock-to-output tables put onto the routed arrivals
define handoff_timing
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(1): Liberty at $$corner"; \
	  env HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_SOURCE_$(1))/6_final.odb \
	    HANDOFF_MACRO_LIBS="$(subst CORNER,$$corner,$(2))" HANDOFF_SDC=$(HANDOFF_SDC_$(1))_func.sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef HANDOFF_OUTPUTS=$(HANDOFF_WORK)/$(1)/outputs_$$corner.txt \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)/liberty_$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	  $(PYTHON_EXE) flow/handoff_liberty.py $(HANDOFF_DIR)/$(1)/$(1)_$$corner.lib \
	    $(HANDOFF_WORK)/$(1)/outputs_$$corner.txt || exit 1; \
	done
endef

# Write each mode's constraints with every command resolved
define handoff_constraints
	@for mode in func shift; do \
	  echo "handoff: $(1): constraints of the mode $$mode"; \
	  env HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) HANDOFF_CORNER=SS HANDOFF_ODB=$(HANDOFF_SOURCE_$(1))/6_final.odb \
	    HANDOFF_MACRO_LIBS= HANDOFF_SDC=$(HANDOFF_SDC_$(1))_$$mode.sdc HANDOFF_MODE=$$mode \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1)/sdc_$$mode.log flow/handoff.tcl > /dev/null || exit 1; \
	done
endef

# Slices: layout and abstract as built with their views. The constraints
# are written out again with every command resolved, because the project's
# own constraints source a helper of the sign-off, and the netlist is
# written without fill and tap cells.
define handoff_slice
handoff-$(1): $(1)-views
	$$(call handoff_fresh,$(1),$(1).gds $(1).lef)
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	cp build/$(1)/views/$(1).gds build/$(1)/views/$(1).lef $(HANDOFF_DIR)/$(1)/
	@for corner in $(HANDOFF_CORNERS); do cp build/$(1)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef; done
	$$(call handoff_constraints,$(1))
	$$(call handoff_timing,$(1),)
	@ls -l $(HANDOFF_DIR)/$(1)
endef
$(foreach level,$(HANDOFF_SLICES),$(eval $(call handoff_slice,$(level))))

# Top: the L abstract, netlist, layout and resolved constraints as built
# with its views. Its timing views are written again over the slices'
# hand-off views, without the clock pins' driver.
handoff-paros_pmu: top-views $(HANDOFF_SLICES:%=handoff-%)
	$(call handoff_fresh,paros_pmu,paros_pmu.gds paros_pmu.lef paros_pmu.v paros_pmu_func.sdc paros_pmu_shift.sdc)
	@rm -rf $(HANDOFF_DIR)/paros_pmu $(HANDOFF_WORK)/paros_pmu
	@mkdir -p $(HANDOFF_DIR)/paros_pmu $(HANDOFF_WORK)/paros_pmu
	cp $(foreach view,.gds .lef .v _func.sdc _shift.sdc,$(HANDOFF_SOURCE_paros_pmu)/views/paros_pmu$(view)) $(HANDOFF_DIR)/paros_pmu/
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SOURCE_paros_pmu)/6_final.spef $(HANDOFF_DIR)/paros_pmu/paros_pmu_$$corner.spef; done
	$(call handoff_timing,paros_pmu,$(HANDOFF_SRAM_LIBS) $(foreach slice,$(HANDOFF_SLICES),$(HANDOFF_DIR)/$(slice)/$(slice)_CORNER.lib))
	@ls -l $(HANDOFF_DIR)/paros_pmu

# Read every view of a level back, and hold the top's abstract to the
# floorplan's notch as well
HANDOFF_MACROS_paros_pmu := $(foreach lib,$(HANDOFF_SRAM_LIBS) $(foreach slice,$(HANDOFF_SLICES),$(HANDOFF_DIR)/$(slice)/$(slice)_CORNER.lib),--macro-lib $(lib))
HANDOFF_NOTCH_paros_pmu := python3 scripts/check_lef_top.py $(HANDOFF_DIR)/paros_pmu/paros_pmu.lef $(HANDOFF_SOURCE_paros_pmu)/reports/outline.txt
define handoff_check
handoff-check-$(1): handoff-$(1)
	$(PYTHON_EXE) scripts/check_views.py $(1) $(HANDOFF_DIR)/$(1) --odb $(HANDOFF_SOURCE_$(1))/6_final.odb \
	  --sdc $(HANDOFF_SDC_$(1))_func.sdc $(HANDOFF_OUTLINE_$(1)) $(HANDOFF_MACROS_$(1)) --work $(HANDOFF_WORK)/check/$(1)
	$(HANDOFF_NOTCH_$(1))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check,$(level))))

# The view check must fail on a copy of the south slice's views with an
# event-edge pin moved to the inner edge, 25 ps on every clock-to-output
# arc at SS and the shift constraints left out
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
handoff-selftest: handoff-paros_slice_south
	@rm -rf $(HANDOFF_FAULTS)
	$(PYTHON_EXE) tests/cases/handoff_faults.py paros_slice_south $(HANDOFF_DIR)/paros_slice_south $(HANDOFF_FAULTS)/views
	@echo "handoff-selftest: the check must fail on the faulty copy"
	@set -o pipefail; if $(PYTHON_EXE) scripts/check_views.py paros_slice_south $(HANDOFF_FAULTS)/views \
	    --odb build/paros_slice_south/6_final.odb --sdc constraints/slice_func.sdc $(HANDOFF_OUTLINE_paros_slice_south) \
	    --work $(HANDOFF_FAULTS)/check | tee $(HANDOFF_FAULTS)/check.log; then \
	  echo "handoff-selftest: FAIL, the check passed the faulty views"; exit 1; \
	fi
	@grep -q "^FAIL  LEF: .* ev_clk on north, not south" $(HANDOFF_FAULTS)/check.log \
	  && grep -q "^FAIL  SS clock-to-output" $(HANDOFF_FAULTS)/check.log \
	  && grep -q "^FAIL  paros_slice_south_shift.sdc is there" $(HANDOFF_FAULTS)/check.log \
	  || { echo "handoff-selftest: FAIL, a fault went unseen"; exit 1; }
	@echo "handoff-selftest: ok, the check failed on the moved pin, the shifted arcs and the missing constraints"

# Per-region clock table from the routed databases of every level, timed
# flat. Give HANDOFF_RUN the run that built them. A missed target is
# listed in the document and does not stop the target; a table that
# cannot be made does.
CLOCK_TABLE_WORK := $(HANDOFF_WORK)/clock_table
clock-table-doc: $(HANDOFF_SLICES:%=%-final) top-final
	@mkdir -p $(CLOCK_TABLE_WORK)
	@$(PYTHON_EXE) scripts/clock_table.py --hierarchy $(BUILD) --rst doc/clock_table.rst --work $(CLOCK_TABLE_WORK) \
	  --run "$(HANDOFF_RUN)" --threads 4 --jobs 2; status=$$?; \
	if [ $$status -eq 1 ]; then echo "clock-table-doc: targets missed, listed in doc/clock_table.rst"; \
	elif [ $$status -ne 0 ]; then exit $$status; fi

# The table must fail with a 100 ps insertion limit, on the last sessions
clock-table-doc-test:
	@echo "clock-table-doc-test: the last table with a 100 ps insertion limit must fail"
	@mkdir -p $(CLOCK_TABLE_WORK)/test
	@$(PYTHON_EXE) scripts/clock_table.py --hierarchy $(BUILD) --rst $(CLOCK_TABLE_WORK)/test/clock_table.rst \
	  --work $(CLOCK_TABLE_WORK) --reuse --insertion-limit 100 > $(CLOCK_TABLE_WORK)/test/table.log; status=$$?; \
	grep "^clock_table: FAIL" $(CLOCK_TABLE_WORK)/test/table.log | head -3; \
	if [ $$status -eq 1 ] && grep -q "^clock_table: FAIL prof_clk .*insertion .* over 100" $(CLOCK_TABLE_WORK)/test/table.log \
	    && grep -q "^clock_table: FAIL ev_clk0 .*insertion .* over 100" $(CLOCK_TABLE_WORK)/test/table.log; then \
	  echo "clock-table-doc-test: ok, the table failed as it must"; \
	else tail -3 $(CLOCK_TABLE_WORK)/test/table.log; echo "clock-table-doc-test: FAIL, exit $$status"; exit 1; fi
