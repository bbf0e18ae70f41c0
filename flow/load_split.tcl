# ----------------------------------------------------------------------
# load_split.tcl  Buffering of long nets on near-critical paths
# ----------------------------------------------------------------------
#
# After the first routed ECO, the paths left over the setup limit lose most
# of their time on a few wide nets of the matcher and the request matrix:
# one driver reaches 10 to 30 loads spread over 50 to 100 um, so the far
# loads see 75 to 105 ps of wire delay and input slews up to 325 ps, and a
# cell at its largest drive spends 90 ps on a long two-load wire. These
# procedures find such nets on the timed paths and give them buffers that
# a resize cannot: a buffer at the centre of each cluster of far loads, and
# a buffer beside a driver that has no stronger size. The caller legalizes
# the new cells and routes the changed nets again.

# Centre of a pin's cell, in database units.
proc split_pin_xy {pin} {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nets to work on, as a dict of net name to reason:
#   wire   an input on the worst path to an endpoint within margin (ps) at
#          SS that arrives more than wire_limit (ps) after its driver;
#   drive  a driver on such a path whose output slew exceeds drive_slew
#          (ps) and that has no stronger size of the same function and
#          threshold;
#   slew   an input pin whose slew at SS exceeds slew_limit (ps) on any
#          net, on a path or not.
# Clock nets, nets driven by a port, a register, a macro or a clock gate,
# and nets that reach a clock pin are left out.
proc split_candidates {margin wire_limit drive_slew slew_limit} {
    set candidates [dict create]
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    foreach path_end $ends {
        set previous ""
        set previous_arrival 0.0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set direction [get_property $pin direction]
            if {$previous ne "" && $direction eq "input" && [get_property $previous direction] eq "output"
                    && $arrival - $previous_arrival > $wire_limit} {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && ![dict exists $candidates [get_full_name $net]]} {
                    dict set candidates [get_full_name $net] wire
                }
            }
            if {$direction eq "output" && ![$pin is_top_level_port]} {
                set cell [get_cells -of_objects $pin]
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && [get_property $pin slew_max] > $drive_slew
                        && [next_drive [get_property $cell ref_name]] eq ""
                        && ![dict exists $candidates [get_full_name $net]]} {
                    dict set candidates [get_full_name $net] drive
                }
            }
            set previous $pin
            set previous_arrival $arrival
        }
    }
    # The Liberty limit is kept at every corner by sign-off; slews at FF
    # read up to 5% above those at SS on the long nets, so the search at SS
    # takes a tighter limit, in this session only.
    set_max_transition $slew_limit [current_design]
    set report $::env(REPORTS_DIR)/split_slew_search.txt
    report_check_types -max_slew -violators -corner ss > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {$net ne "" && ![dict exists $candidates [get_full_name $net]]} {
                dict set candidates [get_full_name $net] slew
            }
        }
    }
    dict for {name reason} $candidates {
        if {![split_net_allowed [get_nets $name]]} {
            dict unset candidates $name
        }
    }
    return $candidates
}

proc split_net_allowed {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
        return 0
    }
    set master [get_property [get_cells -of_objects $drivers] ref_name]
    if {[regexp {^(DFF|SDF|ICG|TIE|DHL|DLL|fake)} $master] || [string match clkbuf* [get_full_name $drivers]]} {
        return 0
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_clock] || [regexp {^(ICG|fake)} [get_property [get_cells -of_objects $load] ref_name]]} {
            return 0
        }
    }
    return 1
}

# The buffer for a number of loads: SLVT, with the 'f' sizes that the
# platform does not bar.
proc split_buffer_for {loads} {
    if {$loads <= 3} {
        return BUFx4f_ASAP7_75t_SL
    } elseif {$loads <= 7} {
        return BUFx6f_ASAP7_75t_SL
    }
    return BUFx12f_ASAP7_75t_SL
}

# Loads farther than radius (um, Manhattan) from the driver are grouped
# into clusters of about cluster_size by k-means from a farthest-point
# start; each cluster of two loads or more gets a buffer at its centre,
# which the legalizer then moves to a free site. Returns the buffers made.
proc split_far_loads {net_name radius cluster_size} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [split_pin_xy $driver] driver_x driver_y
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [split_pin_xy $load] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $radius * $dbu} {
            lappend far [list $load $x $y]
        }
    }
    if {[llength $far] < 2} {
        return {}
    }
    set count [expr {max(1, int(ceil([llength $far] / double($cluster_size))))}]

    # Farthest-point start: the load farthest from the driver, then each
    # next centre the load farthest from the centres so far.
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index == 0 ? [list [list $driver_x $driver_y]] : $centres}]
        set best ""
        set best_distance -1
        foreach item $far {
            lassign $item load x y
            set nearest ""
            foreach point $from {
                lassign $point cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $best_distance} {
                set best_distance $nearest
                set best [list $x $y]
            }
        }
        lappend centres $best
    }
    for {set iteration 0} {$iteration < 20} {incr iteration} {
        set groups [lrepeat $count {}]
        foreach item $far {
            lassign $item load x y
            set nearest 0
            set nearest_distance ""
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$nearest_distance eq "" || $distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
            }
            lset groups $nearest [concat [lindex $groups $nearest] [list $item]]
        }
        set moved 0
        for {set index 0} {$index < $count} {incr index} {
            set group [lindex $groups $index]
            if {[llength $group] == 0} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach item $group {
                incr sum_x [lindex $item 1]
                incr sum_y [lindex $item 2]
            }
            set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            if {$centre ne [lindex $centres $index]} {
                lset centres $index $centre
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }

    set made {}
    for {set index 0} {$index < $count} {incr index} {
        set group [lindex $groups $index]
        if {[llength $group] < 2} {
            continue
        }
        set pins [lmap item $group {lindex $item 0}]
        lassign [lindex $centres $index] cx cy
        lappend made [split_insert [split_buffer_for [llength $pins]] $net $pins $cx $cy]
    }
    return $made
}

# insert_buffer appends a number of its own to the names given; the new
# buffer is the one instance whose name was not there before.
proc split_insert {cell net pins x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set before [dict create]
    foreach inst [$block getInsts] {
        if {[string match split_buf* [$inst getName]]} {
            dict set before [$inst getName] 1
        }
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name split_buf -net_name split_net
    foreach inst [$block getInsts] {
        if {[string match split_buf* [$inst getName]] && ![dict exists $before [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "load_split: insert_buffer made no buffer on [get_full_name $net]"
}

# A buffer beside the driver takes all of the net's loads.
proc split_at_driver {net_name} {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    lassign [split_pin_xy $driver] x y
    set pins [get_pins -of_objects $net -filter "direction == input"]
    return [list [split_insert BUFx12f_ASAP7_75t_SL $net $pins $x $y]]
}

# Each candidate is split and kept only if it helps: the worst setup slack
# at SS through the net's driver rises by min_gain (ps) or more (for a net
# found by its slew, the net's worst load slew falls under slew_limit
# (ps) instead), the design's worst setup slack does not fall, and the
# worst hold slack at FF stays above hold_floor (ps). Otherwise its buffers
# are removed again. Changed nets are timed on placement estimates, the
# rest on their extracted parasitics. Returns the buffers kept.
proc split_nets {candidates radius cluster_size min_gain slew_limit hold_floor report} {
    set kept {}
    dict for {name reason} $candidates {
        set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
        set driver_name [get_full_name $driver]
        set wns [worst_slack -max -corner ss]
        set before [get_property $driver slack_max]
        set slew_before [split_load_slew $name]
        if {$reason eq "drive"} {
            set made [split_at_driver $name]
        } else {
            set made [split_far_loads $name $radius $cluster_size]
        }
        if {[llength $made] == 0} {
            continue
        }
        set driver [get_pins $driver_name]
        set after [get_property $driver slack_max]
        set slew_after 0.0
        foreach net [get_nets -of_objects [get_pins -of_objects [get_cells $made] -filter "direction == output"]] {
            set slew_after [expr {max($slew_after, [split_load_slew [get_full_name $net]])}]
        }
        set slew_after [expr {max($slew_after, [split_load_slew [get_full_name [get_nets -of_objects $driver]]])}]
        set new_wns [worst_slack -max -corner ss]
        set hold [worst_slack -min -corner ff]
        if {$reason eq "slew"} {
            set helps [expr {$slew_after < $slew_limit && $slew_after < $slew_before}]
        } else {
            set helps [expr {$after >= $before + $min_gain}]
        }
        set verdict kept
        if {!$helps || $new_wns < $wns - 0.05 || $hold < $hold_floor} {
            remove_buffers {*}$made
            set verdict removed
        } else {
            lappend kept {*}$made
        }
        set line [format "split %-12s %-6s %d buffers: driver slack %7.1f -> %7.1f ps, load slew %6.1f -> %6.1f ps, WNS %7.1f -> %7.1f ps, hold %5.1f ps: %s" \
            $name $reason [llength $made] $before $after $slew_before $slew_after $wns $new_wns $hold $verdict]
        puts $line
        set handle [open $report a]
        puts $handle $line
        close $handle
    }
    return $kept
}

# The largest input slew at SS among a net's loads, in ps.
proc split_load_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
