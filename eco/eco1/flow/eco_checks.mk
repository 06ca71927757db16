# Own checks of the ECO'd top

# Read the slices of the release and the top from the ECO's folder. The
# ECO writes no stage before 6_4_eco, so the stage does not follow
# CHECK_STAGE.
ECO_CHECK_STAGE ?= 6_final
ECO_CHECK_LEVELS = paros_slice_south:2:build/paros_slice_south/$(ECO_CHECK_STAGE).odb \
                   paros_slice_west:2:build/paros_slice_west/$(ECO_CHECK_STAGE).odb \
                   $(ECO_NAME):1:$(ECO_DIR)/$(ECO_CHECK_STAGE).odb
ECO_SCAN_WORK = build/scan_shift_eco1
ECO_XPROP_WORK = build/checks/xprop_eco1
ECO_SELFTEST_DIR = build/checks/eco_selftest
ECO_SCAN_SHIFT = scripts/scan_shift.py --stage $(ECO_CHECK_STAGE) --simulator $(SCAN_SIMULATOR) \
                 --top-dir $(ECO_DIR) --work $(ECO_SCAN_WORK)
ECO_XPROP_RTL = scripts/xprop.py --design $(ECO_SRC)/design.json --work $(ECO_XPROP_WORK)

.PHONY: eco-scan-shift eco-xprop eco-xprop-netlist eco-gated-share eco-vt-share eco-checks eco-checks-selftest

eco-scan-shift:
	$(ECO_SCAN_SHIFT)

# Copy and patch the RTL first, so that a stale copy is never checked
eco-xprop: eco-sources
	$(ECO_XPROP_RTL)

eco-xprop-netlist:
	scripts/xprop.py --netlist $(ECO_CHECK_STAGE) --top-dir $(ECO_DIR) --work $(ECO_XPROP_WORK)

eco-gated-share:
	scripts/gated_share.py $(ECO_CHECK_LEVELS)

eco-vt-share:
	scripts/vt_share.py $(ECO_CHECK_LEVELS)

eco-checks: eco-xprop eco-xprop-netlist eco-gated-share eco-vt-share eco-scan-shift

# Run a check on a bad input, which must end with exit status 1. Status 2
# means that it could not run, which proves nothing.
define eco_expect_failure
	@mkdir -p $(ECO_SELFTEST_DIR)
	@echo "eco-checks-selftest: $(2)"; \
	set -o pipefail; \
	$(2) | tee $(ECO_SELFTEST_DIR)/$(1).log; status=$$?; \
	verdict=$$(tail -n 1 $(ECO_SELFTEST_DIR)/$(1).log); \
	if [ $$status -eq 1 ] && ! grep -q PASS <<< "$$verdict"; then \
	  echo "eco-checks-selftest: ok, exit 1 and no pass"; \
	else echo "eco-checks-selftest: FAIL, exit $$status, verdict '$$verdict'"; exit 1; fi
endef

# Drop a control output's reset in the patched RTL, and break the south
# slice's chains under the ECO'd top
eco-checks-selftest: eco-sources
	$(call eco_expect_failure,xprop_irq,$(ECO_XPROP_RTL) --drop-reset irq)
	$(call eco_expect_failure,xprop_ahb_readyout,$(ECO_XPROP_RTL) --drop-reset ahb_readyout)
	$(call eco_expect_failure,scan_swap,$(ECO_SCAN_SHIFT) --fault swap)
	$(call eco_expect_failure,scan_scan-enable,$(ECO_SCAN_SHIFT) --fault scan-enable)
	@echo "eco-checks-selftest: every check failed on its bad input"
