# ----------------------------------------------------------------------
# vt_swap.tcl  Threshold swaps and drive steps on the paths within a setup margin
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

# ----------------------------------------------------------------------
# Drive-strength steps on the same paths
# ----------------------------------------------------------------------

# The next stronger cell of the same function and threshold: the same name
# with a larger drive number (x1 to x2, BUFx3 to BUFx4), skipping the
# fractional drives that the flow does not use (x1p5, xp33 and the like).
# Returns "" where there is none.
proc next_drive {master} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)_ASAP7_75t_(L|SL|R)$} $master -> base drive fast vt]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp "^${base}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $name -> other other_fast]} {
            continue
        }
        if {$other <= $drive || [get_property $lib_cell dont_use]} {
            continue
        }
        if {$best eq "" || $other < $best_drive || ($other == $best_drive && $other_fast eq "")} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

# Each pass steps up the drive of every cell on the worst path to each
# endpoint within the margin (ps) at SS whose output slew there exceeds
# slew_limit (ps), then times again; a cell is stepped once a pass.
# Register, clock, tie and clock-gate cells keep their size. Returns the
# cells resized. Resized cells are wider, so the caller legalizes them.
proc size_up_paths {margin slew_limit {report ""} {passes 4}} {
    set resized 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay max -corner ss -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        if {[llength $ends] == 0} {
            break
        }
        set done [dict create]
        set count 0
        foreach path_end $ends {
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} {
                    continue
                }
                set name [get_name $cell]
                if {[dict exists $done $name] || [string match clkbuf* $name]} {
                    continue
                }
                dict set done $name 1
                set master [get_property $cell ref_name]
                if {[regexp {^(DFF|SDF|ICG|TIE|DHL|DLL)} $master]} {
                    continue
                }
                if {[get_property $pin slew_max] <= $slew_limit} {
                    continue
                }
                set bigger [next_drive $master]
                if {$bigger ne ""} {
                    replace_cell $cell $bigger
                    incr count
                }
            }
        }
        incr resized $count
        set line "size pass $pass: [llength $ends] endpoints within $margin ps, $count cells a drive step up"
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
    return $resized
}
