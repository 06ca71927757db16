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
