# Back end, from the placed partition to its views

OPENROAD_ROUTE := openroad -threads 4 -exit -no_init
BACKEND_COMMON := flow/qbank/config.tcl flow/common/parasitics.tcl

.PHONY: scan-qbank cts-qbank route-qbank eco-qbank final-qbank views-qbank scan-shift-qbank signoff-qbank

scan-qbank: build/qbank/5_scan.odb
cts-qbank: build/qbank/5_cts.odb
route-qbank: build/qbank/5_2_route.odb
eco-qbank: build/qbank/5_4_eco.odb
final-qbank: build/qbank/6_final.odb build/qbank/6_final.gds
views-qbank: build/qbank/stamps/views.done
scan-shift-qbank: build/qbank/reports/scan_shift.txt

# Scan chains
build/qbank/stamps/scan.md5: build/qbank/4_place.odb $(COMMON) $(BACKEND_COMMON) flow/common/scan_stitch.tcl FORCE
	$(stamp)
build/qbank/5_scan.odb build/qbank/reports/scan_chains.txt &: build/qbank/stamps/scan.md5
	$(call run_stage,qbank,5_scan,$(OPENROAD_ROUTE) flow/common/scan_stitch.tcl)

# Clock tree and repair
build/qbank/stamps/cts.md5: build/qbank/5_scan.odb $(QBANK_SDC) $(BACKEND_COMMON) flow/common/corners.tcl flow/common/cts.tcl \
	flow/qbank/tree_macros.tcl flow/qbank/tree_balance.tcl FORCE
	$(stamp)
build/qbank/5_cts.odb: build/qbank/stamps/cts.md5
	$(call run_stage,qbank,5_cts,SDC=$(QBANK_SDC) $(OPENROAD_ROUTE) flow/common/cts.tcl)

# Global route and repair
build/qbank/stamps/grt.md5: build/qbank/5_cts.odb $(QBANK_SDC) $(BACKEND_COMMON) flow/common/corners.tcl flow/common/route.tcl FORCE
	$(stamp)
build/qbank/5_1_grt.odb: build/qbank/stamps/grt.md5
	$(call run_stage,qbank,5_1_grt,SDC=$(QBANK_SDC) STEP=global $(OPENROAD_ROUTE) flow/common/route.tcl)

# Detailed route
build/qbank/stamps/route.md5: build/qbank/5_1_grt.odb $(QBANK_SDC) $(BACKEND_COMMON) flow/common/corners.tcl flow/common/route.tcl FORCE
	$(stamp)
build/qbank/5_2_route.odb: build/qbank/stamps/route.md5
	$(call run_stage,qbank,5_2_route,SDC=$(QBANK_SDC) STEP=detailed $(OPENROAD_ROUTE) flow/common/route.tcl)

# Reroute the nets at the router's last markers
build/qbank/stamps/route_fix.md5: build/qbank/5_2_route.odb flow/qbank/config.tcl flow/common/route_fix.tcl \
	flow/common/eco_route.tcl flow/common/hold_nets.py flow/common/restore_guides.py flow/common/near_nets.py FORCE
	$(stamp)
build/qbank/5_3_fix.odb: build/qbank/stamps/route_fix.md5
	$(call run_stage,qbank,5_3_fix,$(OPENROAD_ROUTE) flow/common/route_fix.tcl)

# Timing repair on the routed database
# The stage copies the database when nothing misses after extraction.
build/qbank/stamps/eco.md5: build/qbank/5_3_fix.odb $(QBANK_SDC) $(BACKEND_COMMON) flow/common/corners.tcl \
	flow/common/eco.tcl flow/common/eco_shift.tcl constraints/qbank_shift.sdc flow/common/ports.tcl flow/common/hold_mend.tcl \
	flow/common/clock_split.tcl flow/common/clock_slews.tcl flow/common/eco_route.tcl flow/common/hold_nets.py flow/common/restore_guides.py FORCE
	$(stamp)
build/qbank/5_4_eco.odb: build/qbank/stamps/eco.md5
	$(call run_stage,qbank,5_4_eco,SDC=$(QBANK_SDC) $(OPENROAD_ROUTE) flow/common/eco.tcl)

# Fill, extraction and stream
build/qbank/stamps/final.md5: build/qbank/5_4_eco.odb $(QBANK_SDC) $(BACKEND_COMMON) flow/common/corners.tcl flow/common/finish.tcl FORCE
	$(stamp)
build/qbank/6_final.odb build/qbank/6_final.def build/qbank/6_final.v build/qbank/6_final.spef \
	build/qbank/6_final.gds &: build/qbank/stamps/final.md5
	$(call run_stage,qbank,6_final,SDC=$(QBANK_SDC) $(OPENROAD_ROUTE) flow/common/finish.tcl)

# Views for the top, one corner a session
# A session with several corners loaded gives every view the slow
# clock-to-output.
build/qbank/stamps/views.md5: build/qbank/6_final.odb build/qbank/6_final.v $(QBANK_SDC) $(BACKEND_COMMON) \
	flow/qbank/views.tcl FORCE
	$(stamp)
build/qbank/stamps/views.done: build/qbank/stamps/views.md5
	$(call run_stage,qbank,6_views_ss,SDC=$(QBANK_SDC) CORNER=SS $(OPENROAD_ROUTE) flow/qbank/views.tcl)
	$(call run_stage,qbank,6_views_tt,SDC=$(QBANK_SDC) CORNER=TT $(OPENROAD_ROUTE) flow/qbank/views.tcl)
	$(call run_stage,qbank,6_views_ff,SDC=$(QBANK_SDC) CORNER=FF $(OPENROAD_ROUTE) flow/qbank/views.tcl)
	cp build/qbank/6_final.v build/qbank/views/qbank.v
	touch $@
build/qbank/views/qbank.lef build/qbank/views/qbank_ss.lib build/qbank/views/qbank_tt.lib \
	build/qbank/views/qbank_ff.lib build/qbank/views/qbank.v &: build/qbank/stamps/views.done
	@test -s $@

# Scan shift through every chain of the final netlist
build/qbank/reports/scan_shift.txt: build/qbank/6_final.v build/qbank/reports/scan_chains.txt \
	scripts/scan_shift_sim.sh scripts/scan_shift_sim.sv scripts/scan_shift_cells.v | libs
	$(call run_stage,qbank,scan_shift,scripts/scan_shift_sim.sh qbank)

# Sign-off
signoff-qbank: build/qbank/6_final.odb build/qbank/6_final.gds build/qbank/1_synth.v
	signoff run signoff/qbank.toml --out build/signoff/qbank
