# ----------------------------------------------------------------------
# eco1_close.tcl  Extracted timing, threshold swaps and final views
# ----------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file normalize flow]

source $flow_dir/libraries.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/vt_swap.tcl
read_db $results_dir/6_1_eco_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner ss $results_dir/6_1_eco.spef
read_spef -corner ff $results_dir/6_1_eco.spef

set summary $reports_dir/eco1_summary.txt
timing_summary "ECO routed, extracted" $summary

# Swaps to SLVT on the paths within 10 ps change no wire and move no cell.
swap_setup_paths 10.0 $reports_dir/eco1_swaps.txt
timing_summary "after threshold swaps" $summary

# A driver of a pin over its slew limit on the extraction goes to SLVT,
# which keeps its footprint and its wires, where the ECO made the driver
# or gave its net new loads: run r18's only such net was a leaf net, a
# register of the release (SDFHx1) into five loads, two of them copied
# gates, at 333 ps against 320. Other cells of the release keep their
# threshold.
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE_DIR)/6_final.odb
array set in_release {}
foreach inst [[[$base getChip] getBlock] getInsts] {
    set in_release([$inst getName]) 1
}
odb::dbDatabase_destroy $base
for {set pass 1} {$pass <= 3} {incr pass} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            continue
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        set changed 0
        foreach other [$net getITerms] {
            if {![info exists in_release([[$other getInst] getName])]} {
                set changed 1
            }
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && $changed} {
                dict set drivers [[$other getInst] getName] 1
            }
        }
    }
    set count 0
    foreach name [dict keys $drivers] {
        incr count [swap_to_slvt $name]
    }
    set handle [open $summary a]
    puts $handle "slew pass $pass: [dict size $drivers] ECO drivers of pins over their slew limit, $count to SLVT"
    close $handle
    if {$count == 0} {
        break
    }
}
timing_summary "after slew swaps" $summary
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco1_electrical.txt
report_checks -path_delay max -corner ss -group_path_count 5 -format end > $reports_dir/eco1_setup_ends.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format end > $reports_dir/eco1_hold_ends.txt
lassign [slvt_share] slvt cells
set handle [open $summary a]
puts $handle "SLVT cells now $slvt of $cells"
close $handle

write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v

# Routed layout picture; eco1_picture.py marks the ECO's cells
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports_dir/final.png
