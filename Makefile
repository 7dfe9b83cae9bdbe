# Queue cache build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test model signoff clean

all: place-qcache

include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk
include flow/targets.mk
include flow/checks.mk
include flow/handoff.mk

# run the bench and the sign-off checks that CI holds
test:
	.ci/test

# build every level to GDS and run sign-off and the project's own checks
# Each step runs even when an earlier one fails, and the target fails if any
# of them did. The partition's views come from its routed database, so the
# top is built after them.
SIGNOFF_STEPS := signoff-qbank targets-qbank scan-shift-qbank \
	signoff-qcache targets-qcache check-floorplan-qcache scan-shift-qcache flat-timing-qcache four-state four-state-final handoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# model-check the queue protocol and the bank pipeline
model:
	model/run_models.sh

clean:
	rm -rf build/qbank build/qcache build/signoff
