# Paros-PMU build

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD   ?= build
THREADS ?= 4

.PHONY: all ci bench lint model signoff clean
all: views

include flow/slice.mk
include flow/top.mk
include flow/checks.mk
include flow/bench.mk
include flow/backend.mk
include flow/signoff.mk
include flow/scan.mk
include flow/handoff.mk
include flow/release.mk

ci:
	bash scripts/ci_checks.sh
