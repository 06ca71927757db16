# Release checks

# Release 2.0 as rebuilt, every level against release 2.0's hashes
RELEASE_MANIFESTS := runs/release_2_0.sha256
.PHONY: release-rebuilt release-hashes release-rebuilt-test
release-rebuilt:
	python3 scripts/release_hashes.py $(RELEASE_MANIFESTS)

# Write every level's hashes. Take them only from a build from an empty
# folder, at the release run's thread counts, in which pdn-check and
# pdn-repeat passed, and say which build in RELEASE_NOTE.
RELEASE_NOTE ?=
release-hashes:
	@if [ -z "$(RELEASE_NOTE)" ]; then echo "release-hashes: give RELEASE_NOTE, the build's commit and folder"; exit 2; fi
	python3 scripts/release_hashes.py runs/release_2_0.sha256 --write --note "$(RELEASE_NOTE)"

# The comparison must fail when one hash differs
release-rebuilt-test:
	@mkdir -p $(SIGNOFF_SELFTEST_DIR)
	@echo "release-rebuilt-test: a manifest with one hash changed must fail"
	@sed '0,/^[0-9a-f]/s/^[0-9a-f]/x/' runs/release_2_0.sha256 > $(SIGNOFF_SELFTEST_DIR)/release_bad.sha256
	@python3 scripts/release_hashes.py $(SIGNOFF_SELFTEST_DIR)/release_bad.sha256 > $(SIGNOFF_SELFTEST_DIR)/release_bad.log; \
	status=$$?; tail -n 1 $(SIGNOFF_SELFTEST_DIR)/release_bad.log; \
	if [ $$status -eq 1 ]; then echo "release-rebuilt-test: ok, the comparison failed as it must"; \
	else echo "release-rebuilt-test: FAIL, exit $$status where 1 was expected"; exit 1; fi

# The top's grid
# pdn-check reads the grid database's structure (scripts/check_pdn_grid.py),
# as the grid stage does before it keeps its database. pdn-repeat runs the
# stage again under a spread of process states and fails unless every grid
# equals the build's (scripts/pdn_repeat.sh).
.PHONY: pdn-check pdn-check-faults pdn-repeat pdn-repeat-test
pdn-check: top-pdn
	$(TOP_PYTHON) scripts/check_pdn_grid.py $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/reports/pdn_straps.txt

# The structural check must fail on a grid with a strap moved off its track
# and on release 1.1's strap sets
pdn-check-faults: top-pdn
	@mkdir -p $(TOP_SCRATCH)/faults
	$(TOP_PYTHON) tests/cases/pdn_grid_faults.py $(TOP_DIR)/3_pdn.odb $(TOP_DIR)/reports/pdn_straps.txt \
	  $(TOP_SCRATCH)/faults/3_pdn_faults.odb

pdn-repeat: top-pdn
	PDN_REPEAT_JOBS=4 scripts/pdn_repeat.sh build/pdn_repeat

# The repeat must fail, and name the setting, when a copy of the stage moves
# a strap segment only when OLDPWD is 14 characters long
pdn-repeat-test: top-pdn
	@echo "pdn-repeat-test: a grid script that moves a strap at one setting must fail"
	@PDN_REPEAT_JOBS=2 PDN_REPEAT_SCRIPT=tests/cases/pdn_planted.tcl scripts/pdn_repeat.sh build/pdn_repeat_test \
	    empty:14:4:views empty:25:4:views > build/pdn_repeat_test.log 2>&1; \
	status=$$?; cat build/pdn_repeat_test.log; \
	if [ $$status -eq 1 ] && grep -q "DIFFERS  empty:14:4:views" build/pdn_repeat_test.log \
	    && grep -q "same     empty:25:4:views" build/pdn_repeat_test.log; then \
	  echo "pdn-repeat-test: ok, the repeat failed and named the setting"; \
	else echo "pdn-repeat-test: FAIL, exit $$status, or the setting was not named"; exit 1; fi
