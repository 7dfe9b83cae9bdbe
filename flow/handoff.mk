# Hand-off set from the final layouts

HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_MANIFEST ?= runs/handoff_manifest.csv

.PHONY: handoff

# Copy the final views and write the flat netlist, budgets, evidence and manifest
# The target has no prerequisites, so it never starts a layout build. The
# script stops on any input that is missing or is not from the final layout
# that sign-off judged. Name the run with HANDOFF_RUN for the manifest.
handoff:
	HANDOFF_RUN="$(HANDOFF_RUN)" scripts/handoff/handoff.sh $(HANDOFF_DIR) $(HANDOFF_MANIFEST)
