# Athenry-BPE build: model, bench, flow stages, hand-off views and sign-off.
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
SIGNOFF_CONFIG := signoff/athenry_bpe.toml

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/eco.mk
include tests/tests.mk

.PHONY: help ci ci-signoff signoff signoff-eco

help:
	@echo "targets: model bench synth floorplan place cts route final views eco eco-views ci signoff signoff-eco"

# checks on every landing (see README)
ci: ci-signoff ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan check-floorplan-bad

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

# Full sign-off from a clean checkout
# Every check runs even when an earlier one fails, and the target fails if
# any of them did.
signoff: final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full --record || status=1; \
	for check in scan-shift scan-shift-bad reset-x reset-x-bad clock-report check-floorplan; do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status

# Sign-off of the ECO revision on the base's routed database, with its
# hold-buffer check and that check's bad input
signoff-eco: final eco-views
	status=0; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory hold-buffer-share-bad || { echo "FAIL  hold-buffer-share-bad"; status=1; }; \
	exit $$status
