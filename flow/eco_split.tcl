# ----------------------------------------------------------------------
# eco_split.tcl  Second routed ECO: buffering of long nets, re-route, swaps
# ----------------------------------------------------------------------
#
# ECO_STEP=split reads the first ECO's database with its extraction, gives
# the long nets on near-critical paths their buffers (load_split.tcl),
# legalizes the new cells with every other cell locked, and routes the
# changed nets again: 5_5_split_route.odb. The extraction of that database
# is made by eco.tcl's extraction step. ECO_STEP=swap then closes what is
# left with threshold swaps on the new extraction, with no cell moved and
# no wire changed: 5_split.odb.

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
file mkdir $reports_dir

source $flow_dir/libraries.tcl
source $flow_dir/timing_summary.tcl
source $flow_dir/vt_swap.tcl

set ::clock_tree_built 1
set summary $reports_dir/eco_split_summary.txt

# ----------------------------------------------------------------------
# Threshold swaps on the new extraction
# ----------------------------------------------------------------------

if {$::env(ECO_STEP) eq "swap"} {
    read_db $results_dir/5_5_split_route.odb
    read_sdc constraints/func.sdc
    read_spef -corner ss $results_dir/5_split.spef
    read_spef -corner ff $results_dir/5_split.spef
    timing_summary "split, routed and extracted" $summary
    swap_setup_paths 10.0 $summary
    timing_summary "after threshold swaps" $summary
    report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_split_electrical.txt
    lassign [slvt_share] slvt cells
    set handle [open $summary a]
    puts $handle "SLVT cells now $slvt of $cells"
    close $handle
    write_db $results_dir/5_split.odb
    exit
}

# ----------------------------------------------------------------------
# Buffering
# ----------------------------------------------------------------------

read_db $results_dir/5_eco.odb
set block [ord::get_db_block]
read_sdc constraints/func.sdc
read_spef -corner ss $results_dir/5_eco_repaired.spef
read_spef -corner ff $results_dir/5_eco_repaired.spef

# New nets are planned with the scaled wire capacitance of the stages
# after global routing, as in eco_route.tcl.
source $flow_dir/layer_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*}
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15
set incremental_options {-allow_congestion -congestion_iterations 30 -critical_nets_percentage 10 -resistance_aware}

file delete $summary
timing_summary "first ECO, extracted" $summary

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

# Nets on the worst path to each endpoint within 15 ps at SS whose loads
# arrive over 40 ps after their driver, drivers on those paths at their
# largest size with output slews over 120 ps, and nets with input slews
# over 280 ps at SS (sign-off's limit is 320 ps at every corner, and slews
# at FF read up to 5% above those at SS on these nets).
source $flow_dir/load_split.tcl
set candidates [split_candidates 15.0 40.0 120.0 280.0]
set handle [open $summary a]
puts $handle "candidates: [dict size $candidates] nets"
close $handle

remove_fillers
global_route -start_incremental
est::set_parasitics_src placement

# Loads more than 20 um from the driver go to clusters of about 10; a
# split stays only if it gains 1 ps or more at its driver and keeps hold
# at FF above 5 ps.
set kept [split_nets $candidates 20.0 10 1.0 280.0 5.0 $summary]
timing_summary "after buffering ([llength $kept] buffers)" $summary

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Cells that kept their footprint are locked, so that only the new buffers
# move and the routed neighbours stay as they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex $cell_before($name) 0] eq [lindex [footprint $inst] 0]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
timing_summary "after legalization" $summary

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------

# The same steps as at the end of eco_route.tcl: every net whose pins
# changed, or that reaches a new or moved cell, loses its detailed wires
# and is routed again.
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
# A split that was tried and undone leaves its net's pins as they were
# but not its wires (run r20: 24 candidate nets open in the GDS), so every
# candidate net is routed again.
dict for {name reason} $candidates {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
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
set handle [open $summary a]
puts $handle "[dict size $dirty] nets to route again, $destroyed wires removed"
close $handle

global_route -end_incremental {*}$incremental_options -congestion_report_file $reports_dir/congestion_split.rpt
# No timing is read here (see eco_route.tcl): the global router holds
# routes only for the nets it routed again.

set route_options {-output_drc $reports_dir/eco_split_drc.rpt -droute_end_iter 20 -verbose 1}
if {[dict size $dirty] > 0 && [catch {detailed_route {*}[subst $route_options]} message]} {
    flush stdout
    set handle [open $::env(LOG_DIR)/5_split_route.log]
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
    puts "eco_split: $retry nets without pin access lose their wires, routing again"
    detailed_route {*}[subst $route_options]
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $results_dir/5_5_split_route.odb
