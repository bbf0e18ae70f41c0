# ----------------------------------------------------------------------
# vt_swap.tcl  LVT to SLVT swaps on the paths within a setup margin
# ----------------------------------------------------------------------

# An LVT cell's SLVT twin has the same name with _SL for _L, the same
# footprint and the same pins, so a swap moves no cell and changes no
# wire. Clock tree buffers, clock gates and tie cells keep their threshold,
# because a swap there moves clock arrivals or tie slews.
proc swap_to_slvt {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [string match clkbuf* $inst_name]
        || [string match TIE* $master] || [string match ICG* $master]} {
        return 0
    }
    set twin [string range $master 0 end-1]SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return 0
    }
    replace_cell [get_cells $inst_name] $twin
    return 1
}

# Each pass swaps every LVT cell on the worst path to each endpoint within
# the margin (ps) at SS, then times again. Returns the cells swapped.
# On global-route parasitics the nets of a swapped cell fall back to
# placement estimates, which read up to 180 ps too fast on this design, so
# the caller passes the command that estimates them again after each pass.
proc swap_setup_paths {margin {report ""} {refresh ""}} {
    set swapped 0
    for {set pass 1} {$pass <= 8} {incr pass} {
        set ends [find_timing_paths -path_delay max -corner ss -group_path_count 5000 \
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
        if {$refresh ne ""} {
            uplevel #0 $refresh
        }
        set line "setup pass $pass: [llength $ends] endpoints within $margin ps, $count cells to SLVT"
        puts $line
        if {$report ne ""} {
            set handle [open $report a]
            puts $handle $line
            close $handle
        }
        if {$count == 0} {
            break
        }
    }
    return $swapped
}

proc slvt_share {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}
