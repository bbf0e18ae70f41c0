# ----------------------------------------------------------------------
# eco_route.tcl  Repair on extracted parasitics, incremental re-route
# ----------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
file mkdir $reports_dir

source $flow_dir/libraries.tcl
read_db $results_dir/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner ss $results_dir/5_eco_before.spef
read_spef -corner ff $results_dir/5_eco_before.spef

# New nets are planned with the scaled wire capacitance of the stages
# after global routing.
source $flow_dir/layer_rc.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*}
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15
set incremental_options {-allow_congestion -congestion_iterations 30 -critical_nets_percentage 10 -resistance_aware}

source $flow_dir/timing_summary.tcl
set summary $reports_dir/eco_route_summary.txt
file delete $summary
timing_summary "extracted" $summary

# ----------------------------------------------------------------------
# Netlist before repair
# ----------------------------------------------------------------------

proc footprint {inst} {
    regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} cell
    return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

array set cell_before {}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [footprint $inst]
}
array set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Repair buffers and sizes, mostly on long nets. Nets keep their extracted
# parasitics until repair changes them, and are then estimated from
# placement. With no estimate source at all, every buffering move failed
# (RSZ-0075) and new nets were timed with no wire.
est::set_parasitics_src placement

# Slew and capacitance take a 10% margin, since the new nets carry no
# extracted parasitics until the next extraction.
repair_design -slew_margin 10 -cap_margin 10
timing_summary "after repair_design" $summary

# Setup is left to the swaps and drive steps below: repair_timing took
# about 30 s an iteration here on the repair stage's database, against the
# few hundred endpoints left.

unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set_dont_use {HB*xp67_ASAP7_75t_L}
timing_summary "after hold repair" $summary

# Threshold swaps and drive steps close what repair left, on the nets'
# extracted parasitics where they still stand: a swap needs no new wire,
# and a drive step only a short move. They come after the repairs, since
# a cell changed outside a repair command leaves the estimator's state
# inconsistent and the next repair stops (EST-0104). The matcher's
# iteration loop was left at the repair stage with its smallest-drive
# cells already SLVT and slews up to 175 ps, so cells on paths within the
# margin step up a drive where their output slew exceeds 60 ps, and the
# stepped cells are swapped again.
source $flow_dir/vt_swap.tcl
swap_setup_paths 10.0 $summary
timing_summary "after threshold swaps" $summary
size_up_paths 10.0 60.0 $summary
swap_setup_paths 10.0 $summary
timing_summary "after drive steps" $summary

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Cells that kept their footprint are locked, so that only new and
# resized cells move and the routed neighbours stay as they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex $cell_before($name) 0] eq [lindex [footprint $inst] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# No mirroring pass: it would flip routed cells, and each flipped cell's
# nets would be routed again.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------

# Every net whose pins changed, or that reaches a new, resized or moved
# cell, loses its detailed wires and is routed again.
set dirty {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && $cell_before($name) eq [footprint $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set dirty [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        dict set dirty $name $net
    }
}
set destroyed 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_route: [dict size $dirty] nets to route again, $destroyed wires removed"

global_route -end_incremental {*}$incremental_options -congestion_report_file $reports_dir/congestion_eco.rpt
# No timing is read here: in this session the global router holds routes
# only for the nets it routed again (a trial on the repair stage's
# database read +240 ps of setup slack), so the next figures come from the
# extraction of the routed result.

# A database that needed no repair keeps its detailed routes as they are.
# The router can stop with DRT-1231 on a pin of an untouched net next to a
# changed cell. Those nets lose their wires too, and routing starts again,
# once; the pins are read from this stage's log.
set route_options {-output_drc $reports_dir/eco_route_drc.rpt -droute_end_iter 20 -verbose 1}
if {[dict size $dirty] > 0 && [catch {detailed_route {*}[subst $route_options]} message]} {
    flush stdout
    set handle [open $::env(LOG_DIR)/5_eco_route.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set retry 0
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr retry
    }
    if {$retry == 0} {
        error "detailed routing stopped: $message"
    }
    puts "eco_route: $retry nets without pin access lose their wires, routing again"
    detailed_route {*}[subst $route_options]
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $results_dir/5_4_eco_route.odb
