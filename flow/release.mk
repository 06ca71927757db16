# Release checks

# Release 1.1 as rebuilt: its netlists, layouts and parasitics against the
# hashes of a build at the release's commit
RELEASE_MANIFEST := runs/release_1_1.sha256
.PHONY: release-rebuilt release-hashes release-rebuilt-test
release-rebuilt:
	python3 scripts/release_hashes.py $(RELEASE_MANIFEST)

release-hashes:
	python3 scripts/release_hashes.py $(RELEASE_MANIFEST) --write

# The top's power grid stage repeated from this build's floorplan at 1, 2,
# 4, 6 and 8 threads, with and without the slices' Liberty views, each from
# an empty environment: the MD5 of each grid database, to show whether the
# stage gives one grid (scripts/pdn_repeat.sh). It judges nothing.
.PHONY: pdn-repeat
pdn-repeat:
	PDN_REPEAT_JOBS=4 scripts/pdn_repeat.sh build/pdn_repeat

# The comparison must fail when one hash differs
release-rebuilt-test:
	@mkdir -p $(SIGNOFF_SELFTEST_DIR)
	@echo "release-rebuilt-test: a manifest with one hash changed must fail"
	@sed '0,/^[0-9a-f]/s/^[0-9a-f]/x/' $(RELEASE_MANIFEST) > $(SIGNOFF_SELFTEST_DIR)/release_bad.sha256
	@python3 scripts/release_hashes.py $(SIGNOFF_SELFTEST_DIR)/release_bad.sha256 > $(SIGNOFF_SELFTEST_DIR)/release_bad.log; \
	status=$$?; tail -n 1 $(SIGNOFF_SELFTEST_DIR)/release_bad.log; \
	if [ $$status -eq 1 ]; then echo "release-rebuilt-test: ok, the comparison failed as it must"; \
	else echo "release-rebuilt-test: FAIL, exit $$status where 1 was expected"; exit 1; fi
