#!/bin/bash
# Four-state reset simulation of qcache
set -eo pipefail
cd "$(dirname "$0")/.."
platform=$FLOW_HOME/platforms/asap7
work=build/four_state

if [ -z "$FLOW_HOME" ] || [ ! -d "$platform" ]; then
  echo "four_state: FAIL no ASAP7 platform under FLOW_HOME"
  exit 1
fi
for tool in iverilog vvp python3; do
  if ! command -v $tool >/dev/null; then
    echo "four_state: FAIL missing tool $tool"
    exit 1
  fi
done
mkdir -p $work

# Take the SRAM models from the kit without their specify blocks, which
# Icarus rejects. The kit's models OR each write into the old word, so
# they are corrected to a plain write, as the sign-off simulations do.
echo "four_state: preparing SRAM models"
for master in fakeram7_2048x39 fakeram_256x64 fakeram7_256x32; do
  sed -e '/^ *specify/,/endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    $platform/verilog/$master.v > $work/$master.v
  if ! grep -q 'mem\[addr_in\] <= wd_in;' $work/$master.v; then
    echo "four_state: FAIL the write of $master could not be corrected"
    exit 1
  fi
done

if [ $# -eq 0 ]; then
  # Read the RTL in the order of design.json, with the sensor's model in place of its stub
  design=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("droop_sensor.sv")))')
  label=RTL
  cells="scripts/scan_shift_cells.v $work/clock_gates.v"
  masters=ICGx1_ASAP7_75t_R
else
  # Read the netlists, with cell models from the kit's Liberty
  for netlist in "$@"; do
    if [ ! -f "$netlist" ]; then
      echo "four_state: FAIL no netlist $netlist"
      exit 1
    fi
  done
  design="$*"
  label="netlist $*"
  echo "four_state: reading cell models from Liberty"
  make -s libs
  libraries=$(ls build/flow/lib/asap7sc7p5t_*_SS_nldm_*.lib)
  yosys -q -p "$(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done) proc; write_verilog -noattr $work/cells.v"
  cells="scripts/scan_shift_cells.v $work/clock_gates.v $work/cells.v"
  masters=$(cat "$@" | grep -o 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' | sort -u)
fi

# Wrap each clock gate around the latch model of the scan shift simulation
for master in $masters; do
  echo "module $master (input CLK, input ENA, input SE, output GCLK);"
  echo "  scan_shift_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  echo "endmodule"
done > $work/clock_gates.v

# Compile and run
echo "four_state: compiling $label"
iverilog -g2012 -o $work/sim -s four_state_sim scripts/four_state_sim.sv tb/sensor_stimulus_pkg.sv \
  models/droop_sensor.sv models/fakeregfile_128x64.sv $work/fakeram*.v $cells $design \
  2> $work/compile.log || { grep -v 'sorry: constant selects' $work/compile.log; echo "four_state: FAIL compile"; exit 1; }
vvp -n $work/sim | tee $work/sim.log
grep -q '^four_state: PASS' $work/sim.log
