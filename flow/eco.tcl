# ----------------------------------------------------------------------
# eco.tcl  Extraction and threshold swaps on the routed database
# ----------------------------------------------------------------------
#
# The slew misses of the tie cells that run r06 found were mended at the
# floorplan, which gives each tie load its own tie cell. Setup and slew
# on extracted parasitics are first repaired in eco_route.tcl, which moves
# cells and routes again; the swaps here close what is left with no cell
# moved and no wire changed.

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
file mkdir $reports_dir

# Extraction drops the router's patches from the database it runs on, so
# it runs in a session of its own (ECO_STEP=extract) that writes only the
# SPEF, and the swaps are made on a fresh copy of the routed database.
set routed $results_dir/$::env(ECO_ODB)
set spef   $results_dir/$::env(ECO_SPEF)

if {$::env(ECO_STEP) eq "extract"} {
    source $::env(PLATFORM_DIR)/platform.tcl
    read_db $routed
    # The platform's RC set-up gives via resistance in kilo-ohms; the
    # database takes ohms a cut.
    set tech [ord::get_db_tech]
    foreach {via kohms} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03} {
        [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    exit
}

source $flow_dir/libraries.tcl
read_db $routed
set block [ord::get_db_block]

# Functional mode, as sign-off times it (scan_en held at 0).
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner ss $spef
read_spef -corner ff $spef

set report $reports_dir/eco.txt
set handle [open $report w]
proc note {text} {
    global handle
    puts $text
    puts $handle $text
    flush $handle
}

# Times are in the Liberty's unit, ps.
proc slack_summary {label} {
    note [format "%-28s setup WNS %7.1f ps  TNS %8.1f ps at SS, hold WNS %6.1f ps at FF" $label \
        [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] \
        [worst_slack -min -corner ff]]
}
slack_summary "before (extracted)"

# ----------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------

source $flow_dir/vt_swap.tcl
set swapped [swap_setup_paths 10.0 $reports_dir/eco_swaps.txt]
slack_summary "after setup swaps"

# Drivers of nets over the slew limit at SS take their SLVT twin too. Tie
# cells are left as they are (see the head of this file).
set slew_report $reports_dir/eco_slew_before.txt
report_check_types -max_slew -violators -corner ss > $slew_report
set slew_drivers 0
set handle_slew [open $slew_report]
foreach line [split [read $handle_slew] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        incr slew_drivers [swap_to_slvt [get_name [get_cells -of_objects $driver]]]
    }
}
close $handle_slew
note "slew: $slew_drivers net drivers to SLVT"

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

report_check_types -max_slew -violators -corner ss > $reports_dir/eco_slew_after.txt
write_db $results_dir/5_eco.odb

lassign [slvt_share] slvt cells
note "cells swapped to SLVT: [expr {$swapped + $slew_drivers}]; SLVT cells now $slvt of $cells"
close $handle
