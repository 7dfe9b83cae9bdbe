#!/bin/bash
# Scan shift simulation of the final netlist
set -eo pipefail
netlist=$1
chains=$2
report=$3
work=build/qbank/scan_shift
mkdir -p "$work"
platform=$FLOW_HOME/platforms/asap7

# Build cell models from the kit's Liberty
echo "scan_shift: reading cell models from Liberty"
libraries=$(ls build/flow/lib/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib)
yosys -q -p "$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done) proc; write_verilog -noattr $work/cells.v"

# Stub the SRAMs, which take no part in shift
yosys -q -p "$(for master in fakeregfile_128x64 fakeram_256x64 fakeram7_256x32; do echo "read_liberty -lib $platform/lib/NLDM/$master.lib;"; done) write_verilog -blackboxes -noattr $work/srams.v"

# Wrap each clock gate of the netlist around the hand-written model
for master in $(grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  echo "module $master (input CLK, input ENA, input SE, output GCLK);"
  echo "  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  echo "endmodule"
done > $work/clock_gates.v

# Take the chain lengths from the stitching report
plusargs=$(awk '/^chain/ {printf "+length%d=%d ", $2, $5}' "$chains")
echo "scan_shift: chain lengths $plusargs"

# Compile and run
echo "scan_shift: compiling $netlist"
iverilog -g2012 -o $work/sim -s scan_shift_sim scripts/scan_shift_sim.sv scripts/scan_shift_cells.v \
  $work/clock_gates.v $work/srams.v $work/cells.v "$netlist"
vvp -n $work/sim $plusargs | tee "$report.log"
grep -q '^scan_shift: PASS' "$report.log"
mv "$report.log" "$report"
