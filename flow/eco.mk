# Functional ECO on the routed top of release 1.1

ECO_NAME := paros_pmu_eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

.PHONY: eco-sources

# Copy the design and its bench, and apply the patches
eco-sources:
	$(TOP_STAGE) $(ECO_SRC)/design.json $(ECO_DIR)/.src.key \
	  "design.json $(ECO_PATCHES) scripts/eco_sources.py $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')" -- \
	  python3 scripts/eco_sources.py --output $(ECO_SRC) $(ECO_PATCHES)
