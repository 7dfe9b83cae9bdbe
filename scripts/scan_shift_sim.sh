#!/bin/bash
# Scan shift simulation of a final netlist
set -eo pipefail
level=$1
if [[ $level != qbank && $level != qcache ]]; then
  echo "usage: $0 qbank|qcache" >&2
  exit 2
fi
work=build/$level/scan_shift
report=build/$level/reports/scan_shift.txt
platform=$FLOW_HOME/platforms/asap7
rm -f "$report"
mkdir -p "$work" "$(dirname "$report")"

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# Find the netlists and chain reports
# NETLIST, CHAINS, BANK_NETLIST and BANK_CHAINS may name other files, such as
# a netlist with a broken chain.
netlist=${NETLIST:-build/$level/6_final.v}
chains=${CHAINS:-build/$level/reports/scan_chains.txt}
netlists=("$netlist")
if [[ $level == qcache ]]; then
  bank_netlist=${BANK_NETLIST:-build/qbank/views/qbank.v}
  bank_chains=${BANK_CHAINS:-build/qbank/reports/scan_chains.txt}
  netlists+=("$bank_netlist")
fi
for file in "${netlists[@]}" "$chains" ${bank_chains:+"$bank_chains"}; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
echo "scan_shift: $level from ${netlists[*]}"

# Parse a chain report into index, length, inversion and clock
# The partition's chains name its clk, which is core_clk at the top.
parse_chains() {
  awk -v file="$1" -v default_clock="$2" '
    BEGIN { count = 0 }
    /^[[:space:]]*$/ { next }
    {
      pattern = "^chain [0-9]+ scan_in\\[[0-9]+\\] scan_out\\[[0-9]+\\] [0-9]+ flops (true|inverted) first [^ ]+ last [^ ]+( clock (core_clk|ahb_clk|clk))?$"
      if ($0 !~ pattern || $3 != "scan_in[" $2 "]" || $4 != "scan_out[" $2 "]" || $2 != count) {
        printf "scan_shift: FAIL %s line %d does not parse: %s\n", file, NR, $0 > "/dev/stderr"
        bad = 1
        exit 1
      }
      clock = NF >= 13 && $13 != "clk" ? $13 : default_clock
      if (clock == "") {
        printf "scan_shift: FAIL %s line %d names no clock\n", file, NR > "/dev/stderr"
        bad = 1
        exit 1
      }
      print $2, $5, ($7 == "inverted"), clock
      count++
    }
    END { if (!bad && count == 0) { printf "scan_shift: FAIL %s holds no chain\n", file > "/dev/stderr"; exit 1 } }
  ' "$1"
}
parse_chains "$chains" "$([[ $level == qbank ]] && echo core_clk)" > $work/chains.txt ||
  fail "chain report $chains"

# Map each bank chain onto its top ports
# Top port 16 + 8b + c carries chain c of bank b, as the interface gives it.
# The bank's clk is on core_clk.
if [[ $level == qcache ]]; then
  top_chains=$(wc -l < $work/chains.txt)
  parse_chains "$bank_chains" core_clk > $work/bank_chains.txt || fail "chain report $bank_chains"
  bank_count=$(wc -l < $work/bank_chains.txt)
  banks=$(grep -oE '^\s*qbank\s+u_bank[0-9]+\s' "$netlist" | awk '{print $2}' | sort -V)
  [[ -n $banks ]] || fail "$netlist holds no qbank instance"
  index=0
  for bank in $banks; do
    [[ $bank == u_bank$index ]] || fail "banks in $netlist are $(echo $banks), not u_bank0 onwards"
    awk -v base=$((top_chains + index * bank_count)) '{print base + $1, $2, $3, $4}' $work/bank_chains.txt >> $work/chains.txt
    index=$((index + 1))
  done
  echo "scan_shift: $top_chains top chains and $index banks of $bank_count chains"
fi
chain_count=$(wc -l < $work/chains.txt)
width=$(grep -oE '^\s*input\s+\[[0-9]+:0\]\s+scan_in\s*;' "$netlist" | grep -oE '[0-9]+' | head -n 1)
[[ -n $width ]] || fail "$netlist declares no scan_in bus"
[[ $((width + 1)) == "$chain_count" ]] ||
  fail "$netlist has $((width + 1)) scan_in ports but the chain reports give $chain_count chains"

# Build cell models from the kit's Liberty
echo "scan_shift: reading cell models from Liberty"
libraries=$(ls build/flow/lib/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib)
yosys -q -p "$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done) proc; write_verilog -noattr $work/cells.v"

# Wrap each clock gate of the netlist around the hand-written model
for master in $(cat "${netlists[@]}" | grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u); do
  echo "module $master (input CLK, input ENA, input SE, output GCLK);"
  echo "  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  echo "endmodule"
done > $work/clock_gates.v

# Stub the macros, which take no part in shift
# A master that is neither a cell, a module of the netlists nor a macro with
# Liberty in the kit or views/ stops the run.
cat $work/cells.v $work/clock_gates.v "${netlists[@]}" | grep -oE '^\s*module\s+[A-Za-z_][A-Za-z0-9_]*' |
  awk '{print $2}' | sort -u > $work/defined.txt
cat "${netlists[@]}" | grep -oE '^\s+[A-Za-z_][A-Za-z0-9_]*\s+\\?[^ ]+\s+\(' | awk '{print $1}' | sort -u |
  grep -vxE 'module|input|output|inout|wire|assign' | comm -23 - $work/defined.txt > $work/macros.txt
stub_commands=""
for master in $(cat $work/macros.txt); do
  library=""
  for candidate in $platform/lib/NLDM/$master.lib views/${master}_ss.lib; do
    [[ -s $candidate ]] && library=$candidate && break
  done
  [[ -n $library ]] || fail "no model or Liberty for $master"
  stub_commands+="read_liberty -lib $library; "
done
echo "scan_shift: macros stubbed: $(cat $work/macros.txt | tr '\n' ' ')"
: > $work/macros.v
if [[ -n $stub_commands ]]; then
  yosys -q -p "$stub_commands write_verilog -blackboxes -noattr $work/macros.v"
fi

# Compile
plusargs=$(awk '{printf "+length%d=%d +inverted%d=%d +clock%d=%s ", $1, $2, $1, $3, $1, $4}' $work/chains.txt)
echo "scan_shift: compiling $chain_count chains"
iverilog -g2012 -o $work/sim -s scan_shift_$level -Pscan_shift_$level.CHAINS=$chain_count \
  scripts/scan_shift_sim.sv scripts/scan_shift_cells.v $work/clock_gates.v $work/macros.v $work/cells.v \
  "${netlists[@]}"

# Run and keep the log as the report
{
  echo "scan_shift: $level, netlists ${netlists[*]}"
  echo "scan_shift: chains from $chains ${bank_chains:-}"
  vvp -n $work/sim $plusargs || echo "scan_shift: FAIL vvp stopped with status $?"
} 2>&1 | tee "$report.log"
if ! grep -q '^scan_shift: PASS' "$report.log"; then
  mv "$report.log" $work/failed.txt
  fail "see $work/failed.txt"
fi
mv "$report.log" "$report"
