# ----------------------------------------------------------------------
# groute.tcl  Global routing on M2 to M7, and timing repair on its
#             parasitics
# ----------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
file mkdir $reports_dir

source $flow_dir/libraries.tcl
read_db $results_dir/4_cts.odb
source $set_rc_tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
# Scan enable is left free so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*}
set_routing_layers -signal M2-M7 -clock M5-M6

# Options of the first global route, and the repair margins (ps) on its
# parasitics; the reasons stand at each use below.
set ::grt_options        {-critical_nets_percentage 10 -resistance_aware}
set ::grt_setup_margin   20
set ::grt_hold_margin    10

proc timing_summary {label file} {
    set handle [open $file a]
    set line [format "%-34s setup WNS %7.1f ps  TNS %9.1f ps at SS, hold WNS %6.1f ps at FF  (%s)" \
        $label [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff] [clock format [clock seconds] -format %T]]
    puts $line
    puts $handle $line
    close $handle
}
set summary $reports_dir/grt_summary.txt
file delete $summary

# ----------------------------------------------------------------------
# Clock routing rule
# ----------------------------------------------------------------------

# Clock nets take double spacing on M5 and M6 at the default width. The
# width tables of M5 (0.024 then 0.12 um) and M6 (0.032 then 0.16 um) allow
# no double width, and 0.048 um clock wires on M5 left 1,470 rectangle-only
# markers that detailed routing could not clear.
set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]
set ndr_spacing {}
foreach layer {M5 M6} {
    lappend ndr_spacing $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / $dbu}]
}
create_ndr -name clock_2s -spacing $ndr_spacing
assign_ndr -ndr clock_2s -all_clocks

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------

# M2 holds the cells' pin access and the M1 to M2 rail vias, so it keeps the
# most room back. The upper layers give up a little for the straps' vias.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15

# The wider grid of run r10 left global routing past 25 extra iterations
# without clearing its overflow. After 30 the few overflowed edges are left
# to the detailed router rather than failing the stage.
#
# Run r11's congestion iterations detoured long nets: its worst net, 166 um
# between pins on one horizontal line, took about 160 um of extra vertical
# wire and cost 375 ps. GRT_OPTIONS holds the options that route the
# timing-critical nets first (see the head of the stage's record).
estimate_parasitics -placement
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports_dir/congestion.rpt {*}$::grt_options
write_db $results_dir/5_1_global.odb

estimate_parasitics -global_routing
timing_summary "global routes" $summary
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports_dir/grt_timing_before.txt

# ----------------------------------------------------------------------
# Timing repair on global-route parasitics
# ----------------------------------------------------------------------

# The nets that repair adds or changes get placement estimates until the
# moved and new cells are legalized and their nets routed again in one
# incremental pass, as the stock flow does; repairing inside the
# incremental session re-routes each changed net in turn and did not
# finish one pass in 20 minutes at this size.
repair_design
timing_summary "after repair_design" $summary
# Run r06's extracted parasitics made its worst path 43.5 ps slower than
# the global routes did, and the routed ECO's threshold swaps take the rest,
# so setup is repaired here to a 20 ps margin. Hold at FF lost about 3 ps
# to extraction in r06, and the block keeps about 5 ps for the chip's flat
# timing, so hold takes 10 ps.
repair_timing -setup -repair_tns 100 -setup_margin $::grt_setup_margin
timing_summary "after setup repair" $summary

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_incr1.rpt
estimate_parasitics -global_routing
timing_summary "setup repair re-routed" $summary

# Hold at FF on the new routes. HB delay cells are freed for hold only.
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $::grt_hold_margin -max_buffer_percent 20
set_dont_use {HB*xp67_ASAP7_75t_L}
timing_summary "after hold repair" $summary

global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/congestion_incr2.rpt
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -global_routing
timing_summary "hold repair re-routed" $summary

set timing $reports_dir/grt_timing.txt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# ASAP7's technology LEF states no antenna rules; the check runs all the same.
repair_antennas
check_antennas -report_file $reports_dir/antenna.rpt
global_connect
write_db $results_dir/5_2_groute.odb
