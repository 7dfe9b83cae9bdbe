# Project checks across the hierarchy

.PHONY: scan-shift-qcache check-floorplan-qcache

# Hold the stitched top to the floorplan and scan targets, as CI does the partition
check-floorplan-qcache: build/qcache/5_scan.odb
	openroad -exit -no_init -threads 4 -db build/qcache/5_scan.odb scripts/check_floorplan.tcl

scan-shift-qcache: build/qcache/reports/scan_shift.txt

# Scan shift through every top and bank chain of the final netlists
build/qcache/reports/scan_shift.txt: build/qcache/6_final.v build/qcache/reports/scan_chains.txt \
	build/qbank/views/qbank.v build/qbank/reports/scan_chains.txt \
	scripts/scan_shift_sim.sh scripts/scan_shift_sim.sv scripts/scan_shift_cells.v | libs
	$(call run_stage,qcache,scan_shift,scripts/scan_shift_sim.sh qcache)

.PHONY: four-state four-state-final

# Check that no control output is unknown after reset, and no scan output
# after a shift in test mode, on the RTL or on the netlists named in
# FOUR_STATE_NETLISTS
four-state:
	scripts/four_state_sim.sh $(FOUR_STATE_NETLISTS)

# The same on both levels' final netlists
four-state-final: build/qcache/6_final.v build/qbank/6_final.v
	scripts/four_state_sim.sh build/qcache/6_final.v build/qbank/6_final.v
