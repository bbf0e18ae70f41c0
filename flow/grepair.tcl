# ----------------------------------------------------------------------
# grepair.tcl  Timing repair on global-route parasitics, incremental
#              re-route of the changed nets
# ----------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
file mkdir $reports_dir

source $flow_dir/libraries.tcl
read_db $results_dir/5_1_global.odb
source $flow_dir/layer_rc.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Scan enable is left free so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*}
set_routing_layers -signal M2-M7 -clock M5-M6
# The same layer adjustments as the first global route.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15

source $flow_dir/timing_summary.tcl
set summary $reports_dir/grepair_summary.txt
file delete $summary

# The incremental routes take the first route's options: each call sets
# them afresh, and without -resistance_aware a trial on the same global
# routes left the re-routed buffer nets of repair on the resistive lower
# layers (setup -16.3 ps before, -90.7 ps after repair_design).
set incremental_options {-allow_congestion -congestion_iterations 30 -critical_nets_percentage 10 -resistance_aware}

# Hold margin in ps; the reason stands at the repair below.
set hold_margin  10

estimate_parasitics -global_routing
timing_summary "global routes (capacitance x1.4)" $summary

# ----------------------------------------------------------------------
# Timing repair on global-route parasitics
# ----------------------------------------------------------------------

# The nets that repair adds get placement estimates until the new cells
# are legalized and their nets routed again in one incremental pass.
# Repairing inside the incremental session re-routes each changed net in
# turn and did not finish one pass in 20 minutes at this size. Every repair
# runs on the global-route source: after a switch to placement estimates,
# repair_timing stopped with EST-0104, even once the source was set back.
repair_design -slew_margin 10 -cap_margin 10
timing_summary "after repair_design" $summary

global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_options -congestion_report_file $reports_dir/congestion_incr1.rpt
estimate_parasitics -global_routing
timing_summary "design repair re-routed" $summary

# Hold at FF lost about 3 ps to extraction in run r06, and the block
# keeps about 5 ps for the chip's flat timing, so hold takes a 10 ps
# margin. HB delay cells are freed for hold only.
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use {HB*xp67_ASAP7_75t_L}
timing_summary "after hold repair" $summary

global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_options -congestion_report_file $reports_dir/congestion_incr2.rpt
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_summary "hold repair re-routed" $summary

# Setup is taken by threshold swaps, which move no cell and need no new
# wire. repair_timing after the tree ran at about nine iterations a minute
# on 1,937 failing endpoints, while a pass of swaps takes a minute. Each
# pass is timed on a fresh global-route estimate, because the nets of a
# swapped cell fall back to placement estimates, which read up to 180 ps
# too fast here. The margin is 20 ps for what extraction still adds.
source $flow_dir/vt_swap.tcl
set setup_margin 20.0
swap_setup_paths $setup_margin $summary {estimate_parasitics -global_routing}
timing_summary "after threshold swaps" $summary

set timing $reports_dir/grepair_timing.txt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
lassign [slvt_share] slvt cells
set handle [open $summary a]
puts $handle "SLVT cells $slvt of $cells"
close $handle

# ASAP7's technology LEF states no antenna rules; the check runs all the same.
repair_antennas
check_antennas -report_file $reports_dir/antenna.rpt
global_connect
write_db $results_dir/5_2_groute.odb
