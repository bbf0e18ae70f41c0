# ----------------------------------------------------------------------
# groute.tcl  Global routing on M2 to M7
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


source $flow_dir/timing_summary.tcl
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
# wire and cost 375 ps. So the tenth of the nets with the least slack are
# routed first and kept short in the congestion iterations, and critical
# nets take the less resistive upper layers.
estimate_parasitics -placement
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $reports_dir/congestion.rpt -critical_nets_percentage 10 -resistance_aware
write_db $results_dir/5_1_global.odb

estimate_parasitics -global_routing
timing_summary "global routes" $summary
set timing $reports_dir/grt_timing.txt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $timing
