# Targets that sign-off does not measure, on each level's final layout

.PHONY: targets-qbank targets-qcache

targets-qbank: build/qbank/6_final.odb build/qbank/6_final.spef scripts/targets/layout.tcl \
	scripts/targets/clock_tree.tcl
	scripts/targets/run_targets.sh qbank

targets-qcache: build/qcache/6_final.odb build/qcache/6_final.spef build/qbank/stamps/views.done \
	scripts/targets/layout.tcl scripts/targets/clock_tree.tcl
	scripts/targets/run_targets.sh qcache
