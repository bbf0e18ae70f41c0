# ----------------------------------------------------------------------
# eco_regswap.tcl  Threshold swaps of the registers on near-critical paths
# ----------------------------------------------------------------------
#
# The threshold swaps of the earlier stages find each cell by its name in
# the database (swap_to_slvt in vt_swap.tcl), where a register's name
# keeps its bus index escaped ("output_open\[4\]_reg"), so no register
# was ever swapped: only the combinational cells of a path were. This
# stage swaps the launching and capturing registers of the paths within
# the margin to their SLVT twins (same footprint, same pins, no cell moved
# and no wire changed), addressing them through the timer. A swap that
# takes the worst hold slack at FF under the floor, or makes setup worse,
# is undone.

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
file mkdir $reports_dir

source $flow_dir/libraries.tcl
source $flow_dir/timing_summary.tcl

read_db $results_dir/5_split.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner ss $results_dir/5_split.spef
read_spef -corner ff $results_dir/5_split.spef

set summary $reports_dir/eco_regswap.txt
file delete $summary
timing_summary "second ECO, extracted" $summary

proc note {text} {
    global summary
    puts $text
    set handle [open $summary a]
    puts $handle $text
    close $handle
}

set margin     10.0
set hold_floor 5.0
set swapped 0
# Passes go on until one swaps nothing: each swap can bring another
# register's path within the margin (run r20 stopped at four passes with a
# launching register of the worst path still LVT).
for {set pass 1} {$pass <= 12} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set registers {}
    foreach path_end $ends {
        foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(DFF|SDF)\S*_ASAP7_75t_L$} $master] && [lsearch -exact $registers $cell] < 0} {
                lappend registers $cell
            }
        }
    }
    set count 0
    foreach cell $registers {
        set master [get_property $cell ref_name]
        set twin [string range $master 0 end-1]SL
        if {[get_lib_cells -quiet */$twin] eq ""} {
            continue
        }
        set setup_before [worst_slack -max -corner ss]
        set hold_before [worst_slack -min -corner ff]
        replace_cell $cell $twin
        set setup_after [worst_slack -max -corner ss]
        set hold_after [worst_slack -min -corner ff]
        if {($hold_after < $hold_floor && $hold_after < $hold_before) || $setup_after < $setup_before} {
            replace_cell $cell $master
            note [format "pass %d: %s kept at %s (setup %.1f, hold %.1f ps after the trial swap)" \
                $pass [get_full_name $cell] $master $setup_after $hold_after]
        } else {
            incr count
            note [format "pass %d: %s to %s" $pass [get_full_name $cell] $twin]
        }
    }
    incr swapped $count
    note "regswap pass $pass: [llength $ends] endpoints within $margin ps, $count registers to SLVT"
    if {$count == 0} {
        break
    }
}
timing_summary "after register swaps" $summary
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_regswap_electrical.txt
write_db $results_dir/5_regswap.odb
