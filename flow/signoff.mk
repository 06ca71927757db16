# Sign-off of every level

SIGNOFF_WORK ?= build/signoff/make
SIGNOFF_TABLE ?= build/signoff/summary.txt
SIGNOFF_THREADS ?= 4
SIGNOFF_SUMMARY := scripts/signoff_summary.py
SIGNOFF_MAKE := $(MAKE) --no-print-directory

# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv from this run
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-summary signoff-selftest signoff-summary-test clock-slew clock-slew-test top-clock-table-test

# Steps
# Each step is a make of its own, run into its log by scripts/signoff_step.sh,
# and a failed step does not stop the run. Steps on one line run side by
# side, each at its own pinned thread count: the slices together, then the
# top's build beside the slices' sign-off, then the top's sign-off, whose
# check levels reads the slices' runs, beside the own checks.
SIGNOFF_TOP_THREADS ?= 8
STEP := scripts/signoff_step.sh $(SIGNOFF_WORK)

signoff:
	@rm -rf $(SIGNOFF_WORK)
	@mkdir -p $(SIGNOFF_WORK)
	@date -u +"signoff: started %F %T UTC" | tee $(SIGNOFF_WORK)/started.txt

# Build both slices to GDS and their views
	@$(STEP) build-south $(SIGNOFF_MAKE) paros_slice_south-views & \
	 $(STEP) build-west $(SIGNOFF_MAKE) paros_slice_west-views & \
	 wait

# Sign off the slices while the top is built on their views
	@$(STEP) paros_slice_south signoff run signoff/paros_slice_south.toml --out build/signoff/paros_slice_south -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) & \
	 $(STEP) paros_slice_west signoff run signoff/paros_slice_west.toml --out build/signoff/paros_slice_west -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) & \
	 { $(STEP) build-top $(SIGNOFF_MAKE) top-views; \
	   $(STEP) lef-top $(SIGNOFF_MAKE) top-check-lef; \
	   $(STEP) floorplan-top $(SIGNOFF_MAKE) top-check-final; \
	   $(STEP) pdn-check $(SIGNOFF_MAKE) pdn-check; \
	   $(STEP) release-rebuilt $(SIGNOFF_MAKE) release-rebuilt; } & \
	 wait

# Sign off the top beside the own checks on the final layouts
	@$(STEP) paros_pmu signoff run signoff/paros_pmu.toml --out build/signoff/paros_pmu -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS) & \
	 { $(STEP) clock-table-south $(SIGNOFF_MAKE) paros_slice_south-clock-table; \
	   $(STEP) clock-table-west $(SIGNOFF_MAKE) paros_slice_west-clock-table; \
	   $(STEP) clock-table-top $(SIGNOFF_MAKE) top-timing; \
	   $(STEP) flat-timing $(SIGNOFF_MAKE) flat-timing; \
	   $(STEP) sync-proof $(SIGNOFF_MAKE) sync-proof; \
	   $(STEP) gated-share $(SIGNOFF_MAKE) gated-share CHECK_STAGE=6_final; \
	   $(STEP) vt-share $(SIGNOFF_MAKE) vt-share CHECK_STAGE=6_final; \
	   $(STEP) clock-slew $(SIGNOFF_MAKE) clock-slew; } & \
	 { $(STEP) xprop $(SIGNOFF_MAKE) xprop; \
	   $(STEP) xprop-netlist $(SIGNOFF_MAKE) xprop-netlist CHECK_STAGE=6_final; \
	   $(STEP) scan-shift $(SIGNOFF_MAKE) scan-shift; } & \
	 $(STEP) pdn-repeat $(SIGNOFF_MAKE) pdn-repeat & \
	 wait

	@date -u +"signoff: finished %F %T UTC" | tee $(SIGNOFF_WORK)/finished.txt
	$(SIGNOFF_SUMMARY) --work $(SIGNOFF_WORK) --output $(SIGNOFF_TABLE)

# The table again from the last run's logs
signoff-summary:
	$(SIGNOFF_SUMMARY) --work $(SIGNOFF_WORK) --output $(SIGNOFF_TABLE)

# Clock-pin slew
# It is measured only where an SDC limits it. Any set_max_transition in the
# constraints fails here until a measurement of every clock pin on the final
# layouts, at each corner and mode, is written for it.
CLOCK_SLEW_SDC ?= $(wildcard constraints/*.sdc)
clock-slew:
	@if [ -z "$(CLOCK_SLEW_SDC)" ]; then echo "clock-slew: cannot run: no SDC found"; exit 2; fi
	@for sdc in $(CLOCK_SLEW_SDC); do \
	  if [ ! -r $$sdc ]; then echo "clock-slew: cannot run: $$sdc is missing"; exit 2; fi; \
	done
	@echo "clock-slew: reading $(CLOCK_SLEW_SDC)"
	@if grep -n -H -E '^[^#]*set_max_transition' $(CLOCK_SLEW_SDC); then \
	  echo "clock-slew: FAIL a slew limit is set above, and no script measures the clock pins against it"; exit 1; \
	else \
	  echo "clock-slew: not applicable: no SDC sets a clock-path slew limit"; \
	fi

# Own checks on their bad inputs
SIGNOFF_SELFTESTS := slice-clock-table-test top-clock-table-test flat-timing-faults checks-selftest sync-proof-selftest \
                     top-check-lef-faults scan-shift-selftest clock-slew-test signoff-summary-test \
                     handoff-selftest clock-table-doc-test release-rebuilt-test pdn-check-faults pdn-repeat-test

signoff-selftest:
	@failed=; for test in $(SIGNOFF_SELFTESTS); do \
	  echo "signoff-selftest: $$test"; \
	  if $(SIGNOFF_MAKE) $$test; then echo "signoff-selftest: $$test ok"; \
	  else echo "signoff-selftest: $$test FAILED"; failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-selftest: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-selftest: every own check failed on its bad input"

# The top's clock table must fail with a 100 ps insertion limit
SIGNOFF_SELFTEST_DIR := $(SIGNOFF_WORK)_selftest
top-clock-table-test:
	@mkdir -p $(SIGNOFF_SELFTEST_DIR)
	@echo "top-clock-table-test: the routed top with a 100 ps insertion limit must fail"
	@if $(TOP_ENV) TOP_SLICE_LATENCY_DETAIL=$(TOP_SCRATCH)/slices/latency.txt.detail CLOCK_TABLE_INSERTION_LIMIT=100 \
	    CLOCK_TABLE_FILE=$(SIGNOFF_SELFTEST_DIR)/clock_table_top.txt \
	    $(TOP_OPENROAD) -log $(SIGNOFF_SELFTEST_DIR)/clock_table_top.log flow/top/clock_table.tcl \
	    > $(SIGNOFF_SELFTEST_DIR)/clock_table_top.out 2>&1; then \
	  echo "top-clock-table-test: FAIL, the table passed a 100 ps insertion limit"; exit 1; \
	elif grep -q "^FAIL *prof_clk over 100 ps insertion" $(SIGNOFF_SELFTEST_DIR)/clock_table_top.txt 2>/dev/null; then \
	  grep "^FAIL" $(SIGNOFF_SELFTEST_DIR)/clock_table_top.txt; \
	  echo "top-clock-table-test: ok, the table failed as it must"; \
	else \
	  tail -5 $(SIGNOFF_SELFTEST_DIR)/clock_table_top.out; \
	  echo "top-clock-table-test: FAIL, the table did not run"; exit 1; \
	fi

# A clock-path slew limit must fail while nothing measures it
clock-slew-test:
	@echo "clock-slew-test: an SDC with a clock-path slew limit must fail"
	@mkdir -p $(SIGNOFF_SELFTEST_DIR)
	@$(SIGNOFF_MAKE) clock-slew CLOCK_SLEW_SDC=tests/cases/clock_path_slew.sdc > $(SIGNOFF_SELFTEST_DIR)/clock_slew.log 2>&1; \
	grep "^clock-slew:" $(SIGNOFF_SELFTEST_DIR)/clock_slew.log; \
	if grep -q "^clock-slew: FAIL" $(SIGNOFF_SELFTEST_DIR)/clock_slew.log; then \
	  echo "clock-slew-test: ok, the check failed as it must"; \
	else echo "clock-slew-test: FAIL, the limit was not seen"; exit 1; fi

# The summary must fail when a step's log is missing or says FAIL
signoff-summary-test:
	@rm -rf $(SIGNOFF_SELFTEST_DIR)/summary
	@mkdir -p $(SIGNOFF_SELFTEST_DIR)/summary
	@echo "signoff-summary-test: a gated share below its limit and no other step must fail"
	@echo "gated-share: FAIL 80.0% of flops behind a regional gate, below 85%" > $(SIGNOFF_SELFTEST_DIR)/summary/gated-share.log
	@echo "1 0" > $(SIGNOFF_SELFTEST_DIR)/summary/gated-share.status
	@if $(SIGNOFF_SUMMARY) --work $(SIGNOFF_SELFTEST_DIR)/summary --pending /dev/null \
	    > $(SIGNOFF_SELFTEST_DIR)/summary/table.txt; then \
	  echo "signoff-summary-test: FAIL, the summary passed"; exit 1; \
	elif grep -q "^gated-share *FAIL *80.0%" $(SIGNOFF_SELFTEST_DIR)/summary/table.txt \
	    && grep -q "^scan-shift *NOT RUN" $(SIGNOFF_SELFTEST_DIR)/summary/table.txt; then \
	  echo "signoff-summary-test: ok, the summary failed as it must"; \
	else \
	  cat $(SIGNOFF_SELFTEST_DIR)/summary/table.txt; echo "signoff-summary-test: FAIL, rows missing"; exit 1; \
	fi
