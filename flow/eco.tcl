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

# An LVT cell's SLVT twin has the same name with _SL for _L, the same
# footprint and the same pins. Clock tree cells and tie cells are never
# swapped.
proc swap_to_slvt {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [string match clkbuf* $inst_name]
        || [string match TIE* $master]} {
        return 0
    }
    set twin [string range $master 0 end-1]SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return 0
    }
    replace_cell [get_cells $inst_name] $twin
    return 1
}

# Each pass swaps every LVT cell on the worst path to each endpoint that is
# within the margin, then times again. Times are in ps.
set margin 10.0
set swapped 0
for {set pass 1} {$pass <= 8} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {[llength $ends] == 0} {
        break
    }
    set count 0
    foreach path_end $ends {
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} {
                incr count [swap_to_slvt [get_name $cell]]
            }
        }
    }
    incr swapped $count
    note "setup pass $pass: [llength $ends] endpoints within $margin ps, $count cells to SLVT"
    if {$count == 0} {
        break
    }
}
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

set slvt 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
note "cells swapped to SLVT: [expr {$swapped + $slew_drivers}]; SLVT cells now $slvt of $cells"
close $handle
