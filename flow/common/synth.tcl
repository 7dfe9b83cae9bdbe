# Flat synthesis for one level
yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner SS
source $root/flow/$level/config.tcl
set top $design
set out_dir $root/build/$level
set lib_dir $root/build/flow/lib
file mkdir $out_dir/reports

# Flops and tie cells come from the first flavour, LVT. SLVT is offered to ABC
# last and is counted afterwards against the 25% limit.
set flavours {L R SL}
set liberty_files {}
foreach flavour $flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib]
  }
}
set flop_liberty [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

# DFFHQx4 has no scan twin, and SDF and ICG cells are placed by hand.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib [concat $macro_libs $synth_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# Drop parameters from black boxes
foreach {module parameter} $blackbox_parameters {
  setparam -unset $parameter t:$module
}

# Flatten with slashes so instance paths read as in the hierarchy
flatten -separator /
puts "synthesis $top: elaborated and flattened"

# Generic synthesis
synth -top $top -run :fine -noabc -extra-map +/choices/kogge-stone.v
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# Name flops after the registers they drive
splitnets
yosys rename -wire t:\$_*DFF*
puts "synthesis $top: generic netlist done"

# Map flops
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# Map logic for delay
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set abc_liberty_args {}
foreach lib $liberty_files {
  lappend abc_liberty_args -liberty $lib
}
abc {*}$abc_liberty_args {*}$dont_use_args -constr $constraint_file -D $clock_period
puts "synthesis $top: mapped"

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write
tee -o $out_dir/reports/synth_stat.txt stat {*}$abc_liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_yosys.v
puts "synthesis $top: wrote $out_dir/1_yosys.v"
