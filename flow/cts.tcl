# ----------------------------------------------------------------------
# cts.tcl  Clock trees, SRAM clock pins and timing repair
# ----------------------------------------------------------------------

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set flow_dir    [file dirname [file normalize [info script]]]
file mkdir $reports_dir

source $flow_dir/libraries.tcl
read_db $results_dir/3_place.odb
source $set_rc_tcl
set block [ord::get_db_block]

set ::clock_tree_built 0
read_sdc constraints/func.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDF*}
set_routing_layers -signal M2-M7 -clock M5-M6

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins, or the clock gates that
# drive them, are taken off the clock nets here and joined to the register
# tree's leaves once it is built.
set sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getName] in {core_clk ring_clk}} {
            lappend sram_clock_pins [list $term [$net getName]]
            $term disconnect
            continue
        }
        foreach driver [$net getITerms] {
            set gate [$driver getInst]
            if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} {
                continue
            }
            set clock [[$gate findITerm CLK] getNet]
            if {[dict exists $sram_gates [$gate getName]]} {
                continue
            }
            if {$clock eq "NULL" || [$clock getName] ni {core_clk ring_clk}} {
                error "clock gate [$gate getName] of [$inst getName] is not fed by a clock port"
            }
            dict set sram_gates [$gate getName] [list $gate [$clock getName] $term]
            [$gate findITerm CLK] disconnect
        }
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins] direct, [dict size $sram_gates] behind gates"
if {[llength $sram_clock_pins] + [dict size $sram_gates] != 22} {
    error "expected 22 SRAM clock pins or gates: 8 read and 8 write clocks of the VOQ macros, 6 calendar clocks"
}

# ----------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------

# The default estimate of clock wire resistance is that of the thin layers,
# while the trees run on M5 and M6.
set_wire_rc -clock -layer M5

# With the macros as obstructions, tree points that fell on them moved up to
# 100 um away, and the leaves they fed in the north band arrived 100 ps late.
# Buffers placed over a macro are legalized beside it instead.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none -no_obstruction_aware

# ----------------------------------------------------------------------
# SRAM clock buffers
# ----------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own, fed from the tree near the
# nearest leaf buffer of its clock, so its clock pins arrive with the
# registers around it. Hung straight on a leaf, the 25 fF pins slowed that
# leaf by up to 130 ps.
proc leaf_buffers {block clock} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        # With clock gates in the design, the tree builder names the register
        # tree's nets after the clock with _regs appended.
        if {$net eq "NULL" || !([string match *_$clock [$net getName]]
                || [string match *_${clock}_regs [$net getName]])} {
            continue
        }
        # The tree also feeds clock gates early, ahead of the trees behind
        # them, so only a buffer that clocks registers counts as a leaf.
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"
                    && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

# The clock net one level above the leaf buffer nearest to a point. An SRAM
# buffer drives two 25 fF pins and a longer wire than a leaf buffer does,
# and a gate in front of an SRAM takes 74 ps at SS to drive its pin against
# 40 ps for a leaf buffer, so both hang one level above the leaf to arrive
# with the registers around them. Hung at the leaf's input in run r10, the
# gates clocked the calendar macros 40 ps late, and the read into the entry
# register missed setup by 95 ps before repair.
proc leaf_feed {block leaves pin_x pin_y name clock levels_up} {
    set nearest ""
    set nearest_distance 0
    foreach inst $leaves {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of $clock for $name"
    }
    set feed [[$nearest findITerm A] getNet]
    if {$levels_up > 0} {
        foreach term [$feed getITerms] {
            if {[$term isOutputSignal]} {
                set feed [[[$term getInst] findITerm A] getNet]
                break
            }
        }
    }
    return $feed
}

set leaves(core_clk) [leaf_buffers $block core_clk]
set leaves(ring_clk) [leaf_buffers $block ring_clk]
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_pins_by_inst {}
foreach pin $sram_clock_pins {
    lassign $pin term clock
    dict lappend sram_pins_by_inst [[$term getInst] getName] $pin
}

set sram_index 0
dict for {inst_name pins} $sram_pins_by_inst {
    lassign [lindex $pins 0] term clock
    lassign [$term getAvgXY] found pin_x pin_y
    set feed [leaf_feed $block $leaves($clock) $pin_x $pin_y $inst_name $clock 1]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_${sram_index}_$clock]
    set net [odb::dbNet_create $block clknet_sram_${sram_index}_$clock]
    incr sram_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [lindex $pin 0] connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%-50s %-8s fed from %-28s %d pins" $inst_name $clock [$feed getName] [llength $pins]]
}

# A gate in front of an SRAM is moved to the macro's clock pin. The
# netlist's ICGx2 would give the 25 fF pin about 200 ps of slew, so it
# becomes an ICGx5, whose delay is close to a leaf buffer's.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
dict for {gate_name entry} $sram_gates {
    lassign $entry gate clock term
    lassign [$term getAvgXY] found pin_x pin_y
    set feed [leaf_feed $block $leaves($clock) $pin_x $pin_y $gate_name $clock 1]
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $feed
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    puts [format "%-50s %-8s gate fed from %s" $gate_name $clock [$feed getName]]
}
global_connect
detailed_placement

write_db $results_dir/4_1_tree.odb

# ----------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------

# Port delays are taken again from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Scan enable is left free so that the shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew -digits 1
repair_clock_nets
repair_design

# Setup is left to the stage after global routing, which times with the
# wire capacitance of the extracted design. Here, on placement estimates,
# a 30 ps margin stood in for that capacitance, and its repair took two
# hours and twenty minutes in run r11.

# HB delay cells are freed for hold only. A 10 ps margin on estimated
# parasitics left 0.5 ps at FF after extraction in run r07, and the block
# should keep about 5 ps for the chip's flat timing. At 20 ps, 10,334
# endpoints needed repair, mostly scan shift paths, and the repair had not
# ended after 45 minutes, so the margin is 15 ps.
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
set_dont_use {HB*xp67_ASAP7_75t_L}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $results_dir/4_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set timing $reports_dir/cts_timing.txt
report_clock_skew -digits 1 > $timing
report_worst_slack -max -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1 >> $timing
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
