# Top back end, from the placed top to sign-off

QCACHE_BACKEND := $(QCACHE_CONFIG) flow/common/corners.tcl
QCACHE_BANK_VIEWS := $(QBANK_VIEWS)/qbank.lef $(QBANK_VIEWS)/qbank_ss.lib $(QBANK_VIEWS)/qbank_ff.lib

# Detailed routing of the top reached 25 GB at ten threads (run r11), which
# leaves room for the partition's route at four beside it.
OPENROAD_TOP := openroad -threads 10 -exit -no_init
# The top's detailed route runs with nothing of the partition beside it, at
# 14 threads (run r27). Its result repeats only at the same thread count.
OPENROAD_TOP_ROUTE := openroad -threads 14 -exit -no_init

.PHONY: scan-qcache cts-qcache grt-qcache route-qcache eco-qcache final-qcache signoff-qcache flat-timing-qcache

scan-qcache: build/qcache/5_scan.odb
cts-qcache: build/qcache/5_cts.odb
grt-qcache: build/qcache/5_1_grt.odb
route-qcache: build/qcache/5_3_fix.odb
eco-qcache: build/qcache/5_4_eco.odb
final-qcache: build/qcache/6_final.odb build/qcache/6_final.gds

# Scan chains
build/qcache/stamps/scan.md5: build/qcache/4_place.odb $(QCACHE_CONFIG) flow/common/scan_stitch.tcl FORCE
	$(stamp)
build/qcache/5_scan.odb build/qcache/reports/scan_chains.txt &: build/qcache/stamps/scan.md5
	$(call run_stage,qcache,5_scan,$(OPENROAD_TOP) flow/common/scan_stitch.tcl)

# Clock trees and repair
build/qcache/stamps/cts.md5: build/qcache/5_scan.odb $(QCACHE_SDC) $(QCACHE_BACKEND) $(QCACHE_BANK_VIEWS) \
	flow/common/cts.tcl flow/qcache/tree_macros.tcl flow/qcache/tree_balance.tcl flow/qcache/bank_clock.tcl flow/qcache/branches.tcl FORCE
	$(stamp)
build/qcache/5_cts.odb: build/qcache/stamps/cts.md5
	$(call run_stage,qcache,5_cts,SDC=$(QCACHE_SDC) $(OPENROAD_TOP) flow/common/cts.tcl)

# Global route and repair
build/qcache/stamps/grt.md5: build/qcache/5_cts.odb $(QCACHE_SDC) $(QCACHE_BACKEND) flow/common/route.tcl flow/qcache/grt_steps.tcl flow/qcache/bank_clock.tcl \
	flow/qcache/bank_inputs.tcl flow/common/ports.tcl flow/common/hold_mend.tcl flow/common/clock_split.tcl flow/common/clock_slews.tcl FORCE
	$(stamp)
build/qcache/5_1_grt.odb: build/qcache/stamps/grt.md5
	$(call run_stage,qcache,5_1_grt,SDC=$(QCACHE_SDC) STEP=global $(OPENROAD_TOP) flow/common/route.tcl)

# Detailed route, at most six passes
build/qcache/stamps/route.md5: build/qcache/5_1_grt.odb $(QCACHE_SDC) $(QCACHE_BACKEND) flow/common/route.tcl \
	flow/qcache/route_bound.tcl FORCE
	$(stamp)
build/qcache/5_2_route.odb: build/qcache/stamps/route.md5
	$(call run_stage,qcache,5_2_route,SDC=$(QCACHE_SDC) STEP=detailed $(OPENROAD_TOP_ROUTE) flow/qcache/route_bound.tcl)

# Reroute the nets at the router's last markers
build/qcache/stamps/route_fix.md5: build/qcache/5_2_route.odb $(QCACHE_CONFIG) flow/common/route_fix.tcl \
	flow/common/eco_route.tcl flow/common/hold_nets.py flow/common/restore_guides.py flow/common/near_nets.py FORCE
	$(stamp)
build/qcache/5_3_fix.odb: build/qcache/stamps/route_fix.md5
	$(call run_stage,qcache,5_3_fix,$(OPENROAD_TOP_ROUTE) flow/common/route_fix.tcl)

# Timing repair on the routed top
build/qcache/stamps/eco.md5: build/qcache/5_3_fix.odb $(QCACHE_SDC) $(QCACHE_BACKEND) $(QCACHE_BANK_VIEWS) \
	flow/common/eco.tcl flow/common/eco_shift.tcl constraints/qcache_shift.sdc flow/common/ports.tcl flow/common/hold_mend.tcl \
	flow/common/clock_split.tcl flow/common/eco_views.tcl flow/common/clock_slews.tcl flow/qcache/global_connect.tcl \
	flow/common/eco_route.tcl flow/common/hold_nets.py flow/common/restore_guides.py \
	scripts/flat_timing.tcl scripts/sta_setup.tcl build/qbank/6_final.v build/qbank/6_final.spef FORCE
	$(stamp)
build/qcache/5_4_eco.odb: build/qcache/stamps/eco.md5
	$(call run_stage,qcache,5_4_eco,SDC=$(QCACHE_SDC) ECO_INPUT=5_3_fix.odb $(OPENROAD_TOP) flow/common/eco.tcl)

# Fill, extraction and stream with the banks merged
build/qcache/stamps/final.md5: build/qcache/5_4_eco.odb build/qbank/6_final.gds $(QCACHE_SDC) $(QCACHE_BACKEND) \
	flow/common/finish.tcl FORCE
	$(stamp)
build/qcache/6_final.odb build/qcache/6_final.def build/qcache/6_final.v build/qcache/6_final.spef \
	build/qcache/6_final.gds &: \
	build/qcache/stamps/final.md5
	$(call run_stage,qcache,6_final,SDC=$(QCACHE_SDC) $(OPENROAD_TOP) flow/common/finish.tcl)

# Sign-off
signoff-qcache: build/qcache/6_final.odb build/qcache/6_final.gds build/qcache/1_synth.v
	signoff run signoff/qcache.toml --out build/signoff/qcache

# Flat timing across both levels in both modes, one corner a session
flat-timing-qcache: build/qcache/6_final.v build/qcache/6_final.spef build/qbank/6_final.v build/qbank/6_final.spef
	@mkdir -p build/qcache/logs build/qcache/reports
	@failed=""; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner sta -no_init -exit scripts/flat_timing.tcl 2>&1 \
	    | tee build/qcache/logs/flat_timing_$${mode}_$$corner.log || failed="$$failed $$mode/$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat timing failed in:$$failed"; exit 1; fi
