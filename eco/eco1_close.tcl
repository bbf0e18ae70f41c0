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
