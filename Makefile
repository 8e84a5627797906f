# Athenry-BPE build: model, bench, flow stages, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF_CONFIG := signoff/athenry_bpe.toml

include model/model.mk
include tb/tb.mk
include flow/flow.mk

.PHONY: help ci ci-signoff signoff

help:
	@echo "targets: model bench synth floorplan place cts route final views ci signoff"

# checks on every landing (see README)
ci: ci-signoff ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan check-floorplan-bad

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

# full sign-off from a clean checkout
signoff: final
	signoff run $(SIGNOFF_CONFIG)
