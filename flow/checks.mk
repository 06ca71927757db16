# Own sign-off checks

# Databases and netlists of every level at this stage. The routed ones are
# the sign-off input. Set CHECK_STAGE=4_place to look at placement.
CHECK_STAGE ?= 6_final
CHECK_LEVELS = paros_slice_south:2:build/paros_slice_south/$(CHECK_STAGE).odb \
               paros_slice_west:2:build/paros_slice_west/$(CHECK_STAGE).odb \
               paros_pmu:1:build/paros_pmu/$(CHECK_STAGE).odb

.PHONY: xprop xprop-netlist gated-share vt-share checks checks-selftest \
        sync-proof sync-proof-selftest

xprop:
	scripts/xprop.py

xprop-netlist:
	scripts/xprop.py --netlist $(CHECK_STAGE)

gated-share:
	scripts/gated_share.py $(CHECK_LEVELS)

vt-share:
	scripts/vt_share.py $(CHECK_LEVELS)

checks: xprop xprop-netlist gated-share vt-share

# Run a check that must end with exit status 1, a failed verdict. Status 2
# means that it could not run, which proves nothing.
define expect_status
	@echo "checks-selftest: $(2)"; \
	$(2); status=$$?; \
	if [ $$status -eq $(1) ]; then echo "checks-selftest: ok, exit $$status as expected"; \
	else echo "checks-selftest: FAIL, exit $$status where $(1) was expected"; exit 1; fi
endef

checks-selftest:
	$(call expect_status,1,scripts/xprop.py --drop-reset ahb_readyout)
	$(call expect_status,0,scripts/gated_share.py case:1:tests/cases/gated_share_case.def)
	$(call expect_status,1,scripts/gated_share.py --gates-as-buffers case:1:tests/cases/gated_share_case.def)
	$(call expect_status,1,scripts/vt_share.py case:1:tests/cases/vt_share_slvt.def)
	$(call expect_status,0,scripts/vt_share.py --maximum 0.5 case:1:tests/cases/vt_share_slvt.def)
	@echo "checks-selftest: every check failed on its bad input"

# Synchronizer proof
SYNC_PROOF_DIR := build/sync_proof
SYNC_PROOF := openroad -threads 4 -no_init -exit scripts/sync_proof.tcl

sync-proof:
	@mkdir -p $(SYNC_PROOF_DIR)
	@failed=; \
	for level in paros_slice_south paros_slice_west; do \
	  SYNC_PROOF_LEVEL=$$level SYNC_PROOF_DB=build/$$level/$(CHECK_STAGE).odb $(SYNC_PROOF) 2>&1 \
	    | tee $(SYNC_PROOF_DIR)/$$level.log | grep --line-buffered -E '^sync_proof:|ERROR'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "sync-proof: FAIL in$$failed, logs in $(SYNC_PROOF_DIR)"; exit 1; fi; \
	echo "sync-proof: PASS in paros_slice_south and paros_slice_west"

# Write a bad copy of the south slice
define sync_fault_copy
	@echo "sync-proof-selftest: writing fault $(1)"; \
	SYNC_PROOF_LEVEL=paros_slice_south SYNC_PROOF_DB=build/paros_slice_south/$(CHECK_STAGE).odb SYNC_PROOF_FAULT=$(1) \
	  SYNC_PROOF_FAULT_DB=$(SYNC_PROOF_DIR)/south_$(1).odb $(SYNC_PROOF) > $(SYNC_PROOF_DIR)/south_$(1)_write.log 2>&1 \
	  || { tail -n 3 $(SYNC_PROOF_DIR)/south_$(1)_write.log; echo "sync-proof-selftest: FAIL, fault $(1) not written"; exit 1; }
endef

# Run the proof on a bad copy with scan_en at $(2). It must end with exit
# status 1, name every object of $(3) in a violation and none of $(4), and
# report every object of $(5) as blocked. The unchanged slice can fail as
# well, so the exit status alone proves nothing.
define sync_expect_violation
	@echo "sync-proof-selftest: fault $(1), scan_en at $(2)"; \
	log=$(SYNC_PROOF_DIR)/south_$(1)_scan_en_$(2).log; \
	SYNC_PROOF_LEVEL=paros_slice_south SYNC_PROOF_DB=$(SYNC_PROOF_DIR)/south_$(1).odb SYNC_PROOF_SCAN_EN=$(2) $(SYNC_PROOF) > $$log 2>&1; \
	status=$$?; \
	grep -E 'sync_proof_|, (PASS|FAIL)$$|ERROR' $$log; \
	wrong=; \
	for name in $(3); do grep -q "violation: .*$$name" $$log || wrong="$$wrong $$name"; done; \
	for name in $(4); do grep -q "violation: .*$$name" $$log && wrong="$$wrong $$name"; done; \
	for name in $(5); do grep -q "blocked: .*$$name" $$log || wrong="$$wrong $$name"; done; \
	if [ $$status -eq 1 ] && [ -z "$$wrong" ]; then \
	  echo "sync-proof-selftest: ok, exit 1 and $(3) named"; \
	else echo "sync-proof-selftest: FAIL, exit $$status, wrong verdict on$$wrong, see $$log"; exit 1; fi
endef

# Run the proof where it cannot run, which must end with exit status 2 and
# give the reason $(3)
define sync_expect_no_run
	@echo "sync-proof-selftest: $(1) from $(2)"; \
	log=$(SYNC_PROOF_DIR)/no_run_$(1).log; \
	SYNC_PROOF_LEVEL=$(1) SYNC_PROOF_DB=$(2) $(SYNC_PROOF) > $$log 2>&1; \
	status=$$?; \
	grep '^sync_proof:.*FAIL' $$log; \
	if [ $$status -eq 2 ] && grep -q 'cannot run: $(3)' $$log; then echo "sync-proof-selftest: ok, exit 2, the proof could not run"; \
	else echo "sync-proof-selftest: FAIL, exit $$status where 2 and '$(3)' were expected"; exit 1; fi
endef

sync-proof-selftest:
	@mkdir -p $(SYNC_PROOF_DIR)
	@rm -f $(SYNC_PROOF_DIR)/absent.odb
	$(call sync_fault_copy,epoch-load)
	$(call sync_fault_copy,nonscan-load)
	$(call sync_fault_copy,port)
	$(call sync_fault_copy,scan-enable)
	$(call sync_fault_copy,stage2-exit)
	$(call sync_fault_copy,reset)
	$(call sync_fault_copy,gate-enable)
	$(call sync_fault_copy,crossing-exit)
	$(call sync_fault_copy,scan-stage)
	$(call sync_expect_violation,epoch-load,1,sync_proof_port_flop)
	$(call sync_expect_violation,nonscan-load,1,sync_proof_clocked_flop sync_proof_extra_flop)
	$(call sync_expect_violation,port,1,sync_proof_extra_port)
	$(call sync_expect_violation,scan-enable,1,sync_proof_tied_scan_flop,sync_proof_shifting_scan_flop)
	$(call sync_expect_violation,scan-enable,0,sync_proof_shifting_scan_flop)
	$(call sync_expect_violation,stage2-exit,1,sync_proof_si_flop sync_proof_stage2_port)
	$(call sync_expect_violation,reset,1,sync_proof_reset_flop)
	$(call sync_expect_violation,gate-enable,1,sync_proof_open_gate,sync_proof_blocked_gate,sync_proof_blocked_gate)
	$(call sync_expect_violation,crossing-exit,1,sync_proof_crossing_port sync_proof_crossing_clocked_flop)
	$(call sync_expect_violation,scan-stage,1,sync_proof_scan_sync)
	$(call sync_expect_no_run,paros_slice_south,$(SYNC_PROOF_DIR)/absent.odb,missing)
# The top holds the slices as abstracts, so it has no first stage.
	$(call sync_expect_no_run,paros_pmu,build/paros_pmu/$(CHECK_STAGE).odb,no stage1 flop)
	@echo "sync-proof-selftest: the proof failed on every bad input"
