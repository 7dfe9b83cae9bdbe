# Queue cache build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test model signoff clean

all: place-qcache

include flow/flow.mk
include flow/backend.mk
include flow/backend_top.mk
include flow/targets.mk

# run the bench and the sign-off checks that CI holds
test:
	.ci/test

# model-check the queue protocol and the bank pipeline
model:
	model/run_models.sh

clean:
	rm -rf build/qbank build/qcache build/signoff
