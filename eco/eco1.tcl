# ----------------------------------------------------------------------
# eco1.tcl  Functional ECO 1 on release 1.2's routed database
# ----------------------------------------------------------------------
#
# ECO_STEP=edit copies the cones into the release's database and sweeps
# the dead gates, with no timer loaded, since the timer's parasitics of a
# destroyed gate or net corrupted the heap. ECO_STEP=route places the new
# gates, repairs what the change breaks and routes it incrementally.

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set base_dir    $::env(BASE_DIR)
set flow_dir    [file normalize flow]
file mkdir $reports_dir

set summary $reports_dir/eco1_summary.txt
proc note {text} {
    global summary
    puts $text
    set handle [open $summary a]
    puts $handle $text
    close $handle
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

if {$::env(ECO_STEP) eq "edit"} {
    read_db $base_dir/6_final.odb
    set block [ord::get_db_block]
    set db    [ord::get_db]
    file delete $summary

    # ----------------------------------------------------------------------
    # Copied cones
    # ----------------------------------------------------------------------

    # A leaf is a pin of a register or macro that the release already has, or
    # an input port. A port's leaf takes the output of its first buffer, so the
    # port keeps a single load.
    proc leaf_net {kind value} {
        global block
        if {$kind eq "net"} {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $value]
            }
            return $net
        }
        if {$kind eq "bterm"} {
            set net [[$block findBTerm $value] getNet]
            set buffers {}
            foreach iterm [$net getITerms] {
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    lappend buffers [[$iterm getInst] getName]
                }
            }
            if {$buffers ne {}} {
                set buffer [$block findInst [lindex [lsort $buffers] 0]]
                set net [[$buffer findITerm Y] getNet]
            }
            return $net
        }
        set slash [string last / $value]
        set inst  [$block findInst [db_name [string range $value 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            error "eco1: no instance for leaf $value"
        }
        set iterm [$inst findITerm [string range $value [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco1_leaf_[$inst getId]_[[$iterm getMTerm] getName]"]
            $iterm connect $net
        }
        return $net
    }

    set new_cells {}
    set flops {}
    set handle [open $::env(ECO_PLAN)]
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[lindex $line 0] eq "cell"} {
            lassign $line - name master_name from
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            foreach pin [lrange $line 4 end] {
                lassign $pin mterm kind value
                [$inst findITerm $mterm] connect [leaf_net $kind $value]
            }
            lappend new_cells $inst
        } else {
            lassign $line - name kind value
            lappend flops [list $name [leaf_net $kind $value]]
        }
    }
    close $handle
    note "[llength $new_cells] gates created"

    # Each changed register's D pin moves to its new cone, and the old cone
    # is swept from the D net back while a gate drives nothing.
    set sweep {}
    foreach flop $flops {
        lassign $flop name net
        set iterm [[$block findInst [db_name $name]] findITerm D]
        lappend sweep [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net
    }
    note "[llength $flops] D pins moved to their new cones"

    proc drives_nothing {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    return 0
                }
            }
        }
        return 1
    }

    set removed {}
    while {$sweep ne {}} {
        # nets go by name, since one may be queued twice and destroyed once
        set net [$block findNet [lindex $sweep end]]
        set sweep [lrange $sweep 0 end-1]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                set driver KEEP
                break
            }
        }
        if {$driver eq "KEEP"} {
            continue
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        if {[regexp {^(DFF|SDF|ICG|fake|TAP|DECAP)} [[$driver getMaster] getName]] || ![drives_nothing $driver]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$iterm isInputSignal]} {
                $iterm disconnect
                lappend sweep [$other getName]
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName]]
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
    }

    set handle [open $reports_dir/eco1_removed.txt w]
    foreach item [lsort -index 0 $removed] {
        puts $handle [join $item " "]
    }
    close $handle
    note "cones: [llength $new_cells] gates added for [llength $flops] registers, [llength $removed] dead gates removed"

    write_db $results_dir/6_0_eco_edit.odb
    exit
}

# ----------------------------------------------------------------------
# Release snapshot and timing
# ----------------------------------------------------------------------

source $flow_dir/libraries.tcl
source $flow_dir/timing_summary.tcl

proc footprint {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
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

# What the release holds, read from its own database
set base [odb::dbDatabase_create]
odb::read_db $base $base_dir/6_final.odb
array set cell_before {}
foreach inst [[[$base getChip] getBlock] getInsts] {
    set cell_before([$inst getName]) [footprint $inst]
}
array set pins_before {}
foreach net [[[$base getChip] getBlock] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        set pins_before([$net getName]) [net_pins $net]
    }
}
odb::dbDatabase_destroy $base

read_db $results_dir/6_0_eco_edit.odb
set block [ord::get_db_block]

source $flow_dir/layer_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*}
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.15

set new_cells {}
foreach inst [$block getInsts] {
    if {![info exists cell_before([$inst getName])]} {
        lappend new_cells $inst
    }
}
remove_fillers

# ----------------------------------------------------------------------
# Placement of the new gates
# ----------------------------------------------------------------------

# Each new gate starts at the mean of what it connects to: the register or
# macro of a leaf, the register of a D pin, and the other new gates. Twenty
# rounds of averaging settle the chains, and the legalizer moves only the
# new gates.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set position {}
array set is_new {}
foreach inst $new_cells {
    set is_new([$inst getName]) 1
}
array set neighbours {}
foreach inst $new_cells {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set new_net [string match eco1_n* [$net getName]]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            # leaf nets count only their driver
            if {!$new_net && ![$other isOutputSignal]} {
                continue
            }
            lappend list $other_inst
        }
    }
    set neighbours([$inst getName]) $list
}

set die [$block getDieArea]
foreach inst $new_cells {
    set position([$inst getName]) [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set name [$inst getName]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other $neighbours($name) {
            set other_name [$other getName]
            if {[info exists is_new($other_name)]} {
                lassign $position($other_name) x y
            } else {
                lassign [inst_center $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count > 0} {
            set position($name) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    lassign $position([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The averaged positions crowd the new gates into clusters, which raised
# 51 bins of 5 um to over 90% utilization (8 in the release), and global
# routing of the changed nets had not ended after 70 minutes. Global
# placement of the new gates alone, at the flow's density and padding
# and with every other cell locked, spreads them.
set locked {}
foreach inst [$block getInsts] {
    if {[info exists cell_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -skip_initial_place -density 0.60 -pad_left 1 -pad_right 1 -skip_io
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

proc legalize_new {} {
    global block cell_before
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
}
legalize_new
write_db $results_dir/6_1_eco_place.odb

# ----------------------------------------------------------------------
# Incremental global routing starts
# ----------------------------------------------------------------------

# The incremental router routes only the nets that change after
# -start_incremental. The cones' nets were made in the edit session,
# before it, so in run r16 they got no guides and no wires, and
# reconnecting a pin of each did not mark them. Each net whose pins
# differ from the release's is therefore made again here: a fresh net
# takes its pins and, once the old net is gone, its name. A trial on
# run r16's placed database gave all 10,423 cone nets guides this way.
# It runs before the constraints and parasitics are read, since the
# timer's parasitics of a destroyed net corrupted the heap.
#
# The router takes the wires that it finds at -start_incremental as
# blockages and does not give their room back when they go. In run r17
# the wires of the renewed nets of the release and of the registers'
# other nets went after it, global routing ended congested, and 1,645
# nets came out longer than 1.5 times their half perimeter plus 10 um
# (592 in release 1.2), a cone net of 59 um at 512 um of wire. Those
# wires now go before it.
set renew {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]
        && !([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
        lappend renew $name
    }
}
# Detailed routing stopped with DRT-1231 on the scan enable and scan input
# pins of changed and leaf registers (run r16), whose nets it had not
# touched, so every other net but the clock of a register on a renewed
# net is routed again too, on the release's guides.
set unwired {}
foreach name $renew {
    dict set unwired $name 1
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {![$other isClocked] && $other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
                dict set unwired [$other_net getName] 1
            }
        }
    }
}
set destroyed 0
foreach name [dict keys $unwired] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "[dict size $unwired] nets of changed pins and of their registers, $destroyed wires removed before global routing starts"

global_route -start_incremental
set renewed 0
foreach name $renew {
    set net [$block findNet $name]
    set fresh [odb::dbNet_create $block "eco1_renew_$renewed"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    incr renewed
}
note "$renewed nets with new pins made again for the incremental router"

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Every net is first estimated from placement. The release's extraction
# then replaces the estimate on the nets it holds, and the nets whose pins
# changed are estimated again. Repair estimates what it changes.
estimate_parasitics -placement
read_spef -corner ss $base_dir/5_split.spef
read_spef -corner ff $base_dir/5_split.spef
set estimated 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" || ([info exists pins_before($name)] && $pins_before($name) eq [net_pins $net])} {
        continue
    }
    set sta_net [sta::find_net $name]
    if {$sta_net ne "NULL"} {
        est::estimate_parasitic_net $sta_net
        incr estimated
    }
}
note "$estimated nets with new pins estimated from placement"
est::set_parasitics_src placement
timing_summary "cones placed" $summary
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
    exit
}

# ----------------------------------------------------------------------
# Repair of what the change breaks
# ----------------------------------------------------------------------

# Cells and nets of the release are held unless they sit on a net whose
# pins changed: the new gates, the changed registers and the drivers and
# loads of the leaf nets may be sized, and only those nets buffered.
# Holding the loads of a leaf net, or leaving the other nets free, stopped
# repair_design (RSZ-3006).
set free {}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
        continue
    }
    foreach iterm [$net getITerms] {
        dict set free [[$iterm getInst] getName] 1
    }
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && ![dict exists $free $name]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
note "[llength $held] cells and [llength $held_nets] nets of the release held, [dict size $free] cells on changed nets free"
# In run r16 a routed cone net read 379 ps of slew against the 320 ps
# limit (a BUFx2 into nine loads), where repair to 10% below the limit
# on the placement estimate had passed it, so the ECO repairs to a
# quarter below the limit.
repair_design -slew_margin 25 -cap_margin 20
timing_summary "after repair_design" $summary
repair_timing -setup -setup_margin 10 -skip_buffer_removal
timing_summary "after setup repair" $summary
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -skip_buffer_removal
set_dont_use {HB*xp67_ASAP7_75t_L}
timing_summary "after hold repair" $summary
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
legalize_new
timing_summary "after legalization" $summary

# Cells of the release that repair resized and the legalizer moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && [lrange $cell_before($name) 1 2] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set handle [open $reports_dir/eco1_moved.txt w]
foreach name [lsort $moved] {
    puts $handle $name
}
close $handle
note "[llength $moved] cells of the release moved"

# ----------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------

# Every net whose pins changed, or that reaches a new or moved cell, loses
# its detailed wires and is routed again.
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
# As before global routing, every net but the clock of a register on a
# changed net is routed again; repair can add a few such nets, whose
# wires go only here.
set register_nets 0
dict for {name net} $dirty {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {[$other isClocked] || $other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
                continue
            }
            if {![dict exists $dirty [$other_net getName]]} {
                dict set dirty [$other_net getName] $other_net
                incr register_nets
            }
        }
    }
}
note "$register_nets more nets of registers on changed nets"

set destroyed 0
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "[dict size $dirty] nets to route again, $destroyed wires removed"

# The renewed nets, the nets that repair made and the nets of moved
# cells are routed; the others keep the release's guides.
global_route -end_incremental -allow_congestion -congestion_iterations 30 -critical_nets_percentage 10 \
    -resistance_aware -verbose -congestion_report_file $reports_dir/eco1_congestion.rpt

# A pin without an access point (DRT-1231) can still stop the router on a
# net it did not touch: that net loses its wires and the route runs again,
# up to three times.
set route_options {-output_drc $reports_dir/eco1_drc.rpt -droute_end_iter 20 -verbose 1}
for {set attempt 1} {[catch {detailed_route {*}[subst $route_options]} message]} {incr attempt} {
    flush stdout
    set handle [open $::env(LOG_DIR)/eco1_route.log]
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
    if {$retry == 0 || $attempt > 3} {
        error "detailed routing stopped: $message"
    }
    note "$retry nets without pin access lose their wires, routing again"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
write_db $results_dir/6_1_eco_route.odb
