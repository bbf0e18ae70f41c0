# ----------------------------------------------------------------------
# synth.tcl  Flat Yosys synthesis to ASAP7 LVT cells
# ----------------------------------------------------------------------

yosys -import

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set reports_dir  $::env(REPORTS_DIR)
set design_json  $::env(DESIGN_JSON)
file mkdir $results_dir $reports_dir

# ----------------------------------------------------------------------
# Design and clock from design.json
# ----------------------------------------------------------------------

set reader {
import json, sys
design = json.load(open(sys.argv[1]))
clocks = {clock["port"]: clock for clock in design.get("clocks") or []}
if "core_clk" not in clocks:
    sys.exit("design.json names no core_clk")
print(design["top"])
print(" ".join(design["files"]))
print(" ".join("-I " + path for path in design.get("inc") or []))
print(" ".join("-D " + name for name in design.get("defines") or []))
print(round(1000 * clocks["core_clk"]["target_ns"]))
}
lassign [split [exec python3 -c $reader $design_json] "\n"] top files includes defines period_ps

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Logic maps to LVT at the slow corner. SLVT is left to timing repair, which
# gives it only to the paths that need it and so keeps it under its share.
set lib_dir $platform_dir/lib
set logic_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
    lappend logic_libs $lib_dir/asap7sc7p5t_$group.lib
}
set seq_lib      $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs   [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x64.lib]

# Clock gates and macros stay black boxes.
foreach lib [concat $logic_libs [list $seq_lib] $macro_libs] {
    read_liberty -lib $lib
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN. The others are
# the platform's bars: fractional drives, scan flops and clock gates.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

set liberty_args {}
foreach lib $logic_libs {
    lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib [concat [list $seq_lib] $macro_libs] {
    lappend stat_args -liberty $lib
}

# ABC sees each output driven by a BUFx2 and loaded by four of them.
set constraints $results_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

# ----------------------------------------------------------------------
# Read and map to generic gates
# ----------------------------------------------------------------------

# The clock_gate wrapper's latch model is not elaborated. Its body becomes
# exactly one kit clock-gating cell, so every wrapper instance keeps one
# gate. Every stage bars ICG* from the resizer. The clock-tree stage sizes
# up the gates in front of SRAM clock pins, and the tree builder drives the
# registers behind the other gates, so ICGx2 is enough here.
set gate_cell  ICGx2_ASAP7_75t_L
set gate_model $results_dir/clock_gate.v
set handle [open $gate_model w]
puts $handle "module clock_gate (input clock, input enable, input test_enable, output gated_clock);"
puts $handle "  $gate_cell u_icg (.CLK(clock), .ENA(enable), .SE(test_enable), .GCLK(gated_clock));"
puts $handle "endmodule"
close $handle

read_slang --keep-hierarchy --blackboxed-module clock_gate --top $top {*}$includes {*}$defines {*}$files
read_verilog -overwrite $gate_model
hierarchy -check -top $top
synth -top $top -nofsm -noabc

# Flops take the names of the registers they hold, with the unit's path in
# front once flattened, so that equivalence and the constraints find them.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
design -save generic

# ----------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------

# The units are mapped once more with their hierarchy kept, only to be
# counted, and with ABC's quicker default script.
dfflibmap -liberty $seq_lib {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps
opt_clean -purge
tee -q -o $reports_dir/synth_hierarchy.json stat -json {*}$stat_args

# ----------------------------------------------------------------------
# Flat synthesis
# ----------------------------------------------------------------------

design -load generic
flatten
opt -purge
techmap
opt -fast
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------

# ABC's default script left the matcher's iteration loop 155 ps short at the
# slow corner before placement. Five rounds of delay restructuring after
# choice computation met it with 145 ps to spare, for 2% more cell area and
# five times the run time.
set delay_script {&get -n; &st; &dch; &nf}
for {set round 0} {$round < 5} {incr round} {
    append delay_script {; &st; &syn2; &if -g -K 6; &synch2; &nf}
}
append delay_script {; &put; buffer -c; topo; stime -c; upsize -c; dnsize -c}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps \
    -script +[string map {" " ","} [string map {"; " ";"} $delay_script]]
select -assert-none t:\$*

# ----------------------------------------------------------------------
# Clean-up and netlist
# ----------------------------------------------------------------------

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

tee -q -o $reports_dir/synth_flat.json stat -json {*}$stat_args
tee -q -o $reports_dir/synth_flat.txt stat {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec $results_dir/1_synth.v.tmp
file rename -force $results_dir/1_synth.v.tmp $results_dir/1_synth.v

exec python3 [file dirname [info script]]/synth_stat.py $top \
    $reports_dir/synth_hierarchy.json $reports_dir/synth_flat.json {*}$macro_libs > $reports_dir/synth_stat.txt
