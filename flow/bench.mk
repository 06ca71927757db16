# Slice testbench

BUILD ?= build
THREADS ?= 4

SLICE_BENCH_DIR := $(BUILD)/bench_slice
SLICE_BENCH := $(SLICE_BENCH_DIR)/paros_slice_tb
SLICE_BENCH_RTL := rtl/common/paros_pkg.sv \
                   $(filter-out rtl/common/paros_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                   $(sort $(wildcard rtl/slice/*.sv))
SLICE_BENCH_RUNS := latency ports ctrl sampler restart enable

# Epoch port delay of the self-test, which puts every capture past the 6-cycle bound
SLICE_BENCH_BAD_DELAY_NS := 2.0

.PHONY: bench-slice bench-slice-selftest $(SLICE_BENCH_RUNS:%=bench-slice-run-%)

$(SLICE_BENCH): $(SLICE_BENCH_RTL) tb/paros_slice_tb.sv
	@mkdir -p $(SLICE_BENCH_DIR)
	@echo "bench-slice: building $@"
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) \
	  --top-module paros_slice_tb $(SLICE_BENCH_RTL) tb/paros_slice_tb.sv \
	  -Mdir $(SLICE_BENCH_DIR) -o paros_slice_tb > $(SLICE_BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(SLICE_BENCH_DIR)/build.log | head -20; exit 1; }

# Run the bench with the given plusargs into a log, and keep its last line. Lines that
# start with "- " are Verilator's own and are left out.
define slice_bench_run
	@echo "bench-slice: running $(2)"
	@$(SLICE_BENCH) +verilator+quiet $(2) +period_ns=1.0 > $(SLICE_BENCH_DIR)/$(1).log 2>&1; \
	grep -v '^- ' $(SLICE_BENCH_DIR)/$(1).log | tail -n 1 > $(SLICE_BENCH_DIR)/$(1).last; \
	echo "bench-slice: $(1) ended with '$$(cat $(SLICE_BENCH_DIR)/$(1).last)'"
endef

bench-slice: $(SLICE_BENCH_RUNS:%=bench-slice-run-%)
	@echo "bench-slice: every run ended with BENCH PASS"

$(SLICE_BENCH_RUNS:%=bench-slice-run-%): bench-slice-run-%: $(SLICE_BENCH)
	$(call slice_bench_run,$*,+test=$*)
	@if [ "$$(cat $(SLICE_BENCH_DIR)/$*.last)" != "BENCH PASS" ]; then \
	  grep -E 'ERROR' $(SLICE_BENCH_DIR)/$*.log | head -10; \
	  echo "bench-slice: FAIL in run $*"; exit 1; fi

# Delay the epoch port beyond the capture bound, which the bench must reject
bench-slice-selftest: $(SLICE_BENCH)
	$(call slice_bench_run,selftest,+test=latency +epoch_delay_ns=$(SLICE_BENCH_BAD_DELAY_NS))
	@if [ "$$(cat $(SLICE_BENCH_DIR)/selftest.last)" = "BENCH FAIL" ] && \
	   grep -q 'later than 6 periods' $(SLICE_BENCH_DIR)/selftest.log; then \
	  echo "bench-slice-selftest: ok, the bench failed the late captures"; \
	else \
	  echo "bench-slice-selftest: FAIL, the bench did not reject an epoch port delayed $(SLICE_BENCH_BAD_DELAY_NS) ns"; exit 1; fi

# Top bench with the interface probes, and each probe on its planted fault
.PHONY: bench-probes bench-probes-selftest
bench-probes:
	tb/run_probes.sh

bench-probes-selftest:
	tb/run_probes.sh --selftest

# Slice testbench with a synchronizer model whose first stage resolves late. It is built
# at the largest accepted slice, from a copy of the sizes package.
SLICE_LATE_DIR := $(BUILD)/bench_slice_late
SLICE_LATE_BENCH := $(SLICE_LATE_DIR)/obj/paros_slice_tb
SLICE_LATE_SELFTEST_DIR := $(BUILD)/bench_slice_late_selftest
SLICE_LATE_COUNTERS ?= 20
SLICE_LATE_SEEDS ?= 1 2 3 4 5 6 7 8
SLICE_LATE_RUNS := $(SLICE_BENCH_RUNS) late

.PHONY: bench-slice-late bench-slice-late-selftest bench-slice-late-runs $(SLICE_LATE_RUNS:%=bench-slice-late-run-%)

# Build the late-model bench from the RTL under root $(1) into folder $(2)
define slice_late_build
	@mkdir -p $(2)/obj
	@echo "bench-slice-late: building $(2) from $(1)/rtl with C = $(SLICE_LATE_COUNTERS)"
	@sed 's/^\( *localparam int COUNTERS = \)[0-9]*;/\1$(SLICE_LATE_COUNTERS);/' $(1)/rtl/common/paros_pkg.sv > $(2)/paros_pkg.sv
	@grep -q '^ *localparam int COUNTERS = $(SLICE_LATE_COUNTERS);' $(2)/paros_pkg.sv \
	  || { echo "bench-slice-late: FAIL, cannot set COUNTERS in $(2)/paros_pkg.sv"; exit 1; }
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(THREADS) +define+SYNC_LATE_MODEL \
	  --top-module paros_slice_tb $(2)/paros_pkg.sv \
	  $$(ls $(1)/rtl/common/*.sv | grep -v -e '/paros_pkg\.sv$$' -e '/paros_sync\.sv$$') $$(ls $(1)/rtl/slice/*.sv) \
	  tb/paros_sync_late.sv tb/paros_slice_tb.sv \
	  -Mdir $(2)/obj -o paros_slice_tb > $(2)/build.log 2>&1 \
	  || { grep -E '%Error' $(2)/build.log | head -20; echo "bench-slice-late: FAIL, the bench in $(2) did not build"; exit 1; }
endef

# Run bench $(1) with plusargs $(3) into log $(2), and keep its last line
define slice_late_run
	@echo "bench-slice-late: running $(3)"
	@$(1) +verilator+quiet $(3) +period_ns=1.0 > $(2).log 2>&1; \
	grep -v '^- ' $(2).log | tail -n 1 > $(2).last; \
	echo "bench-slice-late: $(notdir $(2)) ended with '$$(cat $(2).last)'"
endef

# Run the late sweep of bench $(1) at every seed, with logs in folder $(2)
define slice_late_seeds
	@for seed in $(SLICE_LATE_SEEDS); do \
	  log=$(2)/late_seed$$seed; \
	  echo "bench-slice-late: running +test=late +seed=$$seed"; \
	  $(1) +verilator+quiet +test=late +seed=$$seed +period_ns=1.0 > $$log.log 2>&1; \
	  grep -v '^- ' $$log.log | tail -n 1 > $$log.last; \
	  grep -E 'late: [0-9]+ of [0-9]+ restarts failed' $$log.log | sed "s/^ *[0-9.]* ns  late: /bench-slice-late: seed $$seed: /"; \
	  echo "bench-slice-late: seed $$seed ended with '$$(cat $$log.last)'"; \
	done
endef

$(SLICE_LATE_BENCH): $(SLICE_BENCH_RTL) tb/paros_sync_late.sv tb/paros_slice_tb.sv
	$(call slice_late_build,.,$(SLICE_LATE_DIR))

# Sweep the restarts at each seed on the current RTL
bench-slice-late: $(SLICE_LATE_BENCH)
	$(call slice_late_seeds,$(SLICE_LATE_BENCH),$(SLICE_LATE_DIR))
	@status=0; for seed in $(SLICE_LATE_SEEDS); do \
	  if [ "$$(cat $(SLICE_LATE_DIR)/late_seed$$seed.last)" != "BENCH PASS" ]; then \
	    grep -E 'ERROR' $(SLICE_LATE_DIR)/late_seed$$seed.log | head -10; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "bench-slice-late: FAIL"; exit 1; fi; \
	echo "bench-slice-late: every seed ended with BENCH PASS"

# Run each slice bench run on the late-model build
bench-slice-late-runs: $(SLICE_BENCH_RUNS:%=bench-slice-late-run-%)
	@echo "bench-slice-late: every run ended with BENCH PASS on the late model"

$(SLICE_LATE_RUNS:%=bench-slice-late-run-%): bench-slice-late-run-%: $(SLICE_LATE_BENCH)
	$(call slice_late_run,$(SLICE_LATE_BENCH),$(SLICE_LATE_DIR)/$*,+test=$*)
	@if [ "$$(cat $(SLICE_LATE_DIR)/$*.last)" != "BENCH PASS" ]; then \
	  grep -E 'ERROR' $(SLICE_LATE_DIR)/$*.log | head -10; \
	  echo "bench-slice-late: FAIL in run $* on the late model"; exit 1; fi

# Take out the feed's hold on capture_new in a copy of rtl/, where the sweep must fail.
# Only about 4 of the 100 phases put the count change inside the window, and each is
# taken late in half the cases, so a single seed misses the fault about once in 16. The
# self-test therefore judges the seeds together, as bench-slice-late does.
bench-slice-late-selftest:
	@rm -rf $(SLICE_LATE_SELFTEST_DIR)
	@mkdir -p $(SLICE_LATE_SELFTEST_DIR)
	@cp -r rtl $(SLICE_LATE_SELFTEST_DIR)/
	@sed -i '/assign load = /s/ & !capture_new//' $(SLICE_LATE_SELFTEST_DIR)/rtl/slice/paros_slice_feed.sv
	@if cmp -s rtl/slice/paros_slice_feed.sv $(SLICE_LATE_SELFTEST_DIR)/rtl/slice/paros_slice_feed.sv; then \
	  echo "bench-slice-late-selftest: FAIL, the edit changed nothing in rtl/slice/paros_slice_feed.sv"; exit 1; fi
	$(call slice_late_build,$(SLICE_LATE_SELFTEST_DIR),$(SLICE_LATE_SELFTEST_DIR))
	$(call slice_late_seeds,$(SLICE_LATE_SELFTEST_DIR)/obj/paros_slice_tb,$(SLICE_LATE_SELFTEST_DIR))
	@caught=0; for seed in $(SLICE_LATE_SEEDS); do \
	  log=$(SLICE_LATE_SELFTEST_DIR)/late_seed$$seed; \
	  if [ "$$(cat $$log.last)" = "BENCH FAIL" ] && grep -q 'records of epoch [0-9]*, for counters 0 0 1' $$log.log; then caught=1; \
	  elif [ "$$(cat $$log.last)" != "BENCH PASS" ]; then \
	    echo "bench-slice-late-selftest: FAIL, seed $$seed ended with '$$(cat $$log.last)'"; exit 1; fi; \
	done; \
	if [ $$caught -eq 1 ]; then \
	  echo "bench-slice-late-selftest: ok, the sweep failed the feed without its hold on capture_new"; \
	else \
	  echo "bench-slice-late-selftest: FAIL, the sweep passed the feed without its hold on capture_new"; exit 1; fi
