#!/usr/bin/env bash
# Target checks of one level
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?give the level, qbank or qcache}
build=build/$level
report=$build/reports/targets.txt
mkdir -p "$build/logs" "$build/reports"
: > "$report"
failed=0

# Check the inputs
inputs=("$build/6_final.odb")
if [[ ${SPEF:-} != global_route ]]; then
  inputs+=("${SPEF:-$build/6_final.spef}")
fi
if [[ $level == qcache ]]; then
  views=${QBANK_VIEWS:-build/qbank/views}
  inputs+=("$views/qbank_ss.lib" "$views/qbank_ff.lib")
fi
for input in "${inputs[@]}"; do
  if [[ ! -s $input ]]; then
    echo "FAIL inputs: $input is missing or empty" | tee -a "$report"
    failed=1
  fi
done
if (( failed )); then
  echo "targets $level: FAIL"
  exit 1
fi

# Run one check and keep its figures
# A check that stops before its verdict line has failed, whatever it printed.
run_check() {
  local name=$1
  shift
  local log=$build/logs/targets_$name.log
  echo "== $level $name"
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  sed -n -E "s/^(PASS|FAIL) /\1 $name /p" "$log" >> "$report"
  if [[ $status -ne 0 ]] || ! tail -n 1 "$log" | grep -qE '^targets .*: PASS$'; then
    if ! tail -n 1 "$log" | grep -qE '^targets .*: FAIL'; then
      echo "FAIL $name: stopped with exit $status before its verdict, see $log" >> "$report"
    fi
    failed=1
  fi
}

run_check layout openroad -exit -no_init -db "$build/6_final.odb" scripts/targets/layout.tcl
for corner in SS FF; do
  run_check clock_tree_$corner env CORNER=$corner \
    openroad -exit -no_init -db "$build/6_final.odb" scripts/targets/clock_tree.tcl
done

# Report the verdict
echo "== $level figures in $report"
cat "$report"
if (( failed )) || ! grep -q '^PASS ' "$report"; then
  echo "targets $level: FAIL"
  exit 1
fi
echo "targets $level: PASS"
