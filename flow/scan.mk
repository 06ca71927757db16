# Scan shift simulation

# Databases of every level at this stage. Set SCAN_STAGE=5_cts, for
# example, to shift the chains of an earlier stage.
SCAN_STAGE ?= 6_final
SCAN_SIMULATOR ?= auto
SCAN_SELFTEST_DIR := build/scan_shift/selftest

.PHONY: scan-shift scan-shift-selftest

scan-shift:
	scripts/scan_shift.py --stage $(SCAN_STAGE) --simulator $(SCAN_SIMULATOR)

# Run the check on a bad copy of the south slice's netlist, alone and inside
# the top, where both levels must fail and the run must end with exit
# status 1. Status 2 means that it could not run, which proves nothing.
define scan_expect_failure
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@echo "scan-shift-selftest: fault $(1)"; \
	set -o pipefail; \
	scripts/scan_shift.py --stage $(SCAN_STAGE) --simulator $(SCAN_SIMULATOR) --fault $(1) \
	  | tee $(SCAN_SELFTEST_DIR)/$(1).log; status=$$?; \
	verdict=$$(tail -n 1 $(SCAN_SELFTEST_DIR)/$(1).log); \
	if [ $$status -eq 1 ] && ! grep -q PASS <<< "$$verdict"; then \
	  echo "scan-shift-selftest: ok, exit 1 and no level passed"; \
	else echo "scan-shift-selftest: FAIL, exit $$status, verdict '$$verdict'"; exit 1; fi
endef

scan-shift-selftest:
	$(call scan_expect_failure,swap)
	$(call scan_expect_failure,scan-enable)
	@echo "scan-shift-selftest: the check failed on every bad input"
