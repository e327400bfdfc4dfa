source $::env(MOOREA_FLOW)/setup.tcl

# the flow sources this file before the tree builder and again after it
if {![info exists ::moorea_sram_clocks]} {
    # the clock nets above the leaves are estimated on M5, since the platform's clock wire
    # estimate is far more resistive
    set_wire_rc -clock -layer M5

    # each clock mux stands at its clock pin and takes the pin directly, since placement
    # pulls it to the middle of its registers and the pin then drives a long buffered wire
    # to it; the small AO cell that it maps to takes its x2 LVT twin
    set block [ord::get_db_block]
    set ::moorea_clock_roots {}
    set muxes {}
    foreach port [concat core_clk [lmap lane {0 1 2 3 4 5 6 7 8 9 10 11} {set lane rx_clk_$lane}]] {
        set bterm [$block findBTerm $port]
        set pin_net [$bterm getNet]
        set net $pin_net
        set mux ""
        set buffers {}
        while {$mux eq ""} {
            set next ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend buffers $inst
                    set next [[$inst findITerm Y] getNet]
                } else {
                    set mux $inst
                    set mux_input $iterm
                }
            }
            if {$mux eq "" && $next eq ""} {
                utl::error FLW 930 "no clock mux found behind $port"
            }
            if {$mux eq ""} {
                set net $next
            }
        }
        if {[llength $buffers]} {
            $mux_input disconnect
            foreach buffer $buffers {
                set output [[$buffer findITerm Y] getNet]
                odb::dbInst_destroy $buffer
                if {$output ne $pin_net} {
                    odb::dbNet_destroy $output
                }
            }
            $mux_input connect $pin_net
        }

        set pin_box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
        set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
        $mux setLocation $x $y
        $mux setPlacementStatus PLACED
        lappend muxes $mux

        lappend ::moorea_clock_roots [[[$mux findITerm Y] getNet] getName]
        set stronger [regsub {x1_ASAP7_75t_(R|L|SL)$} [[$mux getMaster] getName] {x2_ASAP7_75t_L}]
        set master [[ord::get_db] findMaster $stronger]
        if {$master ne "NULL" && $stronger ne [[$mux getMaster] getName]} {
            $mux swapMaster $master
        }
        puts "cts: $port mux [$mux getName] [[$mux getMaster] getName] at the pin, [llength $buffers] input buffers removed"
    }

    # each clock gate is cloned once per group of at most 16 of its registers within 25 um,
    # split by halving the group across its longer side, and each clone drives its group
    # directly from the group's centroid; the tree builder would otherwise hang up to 500
    # registers behind one gate and give them four buffer levels more than the free
    # registers, and in run r9 groups of 24 spread over up to 170 um reached 659 ps of slew
    set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
    set gate_limit 16
    set gate_span [moorea_dbu 25]
    proc moorea_split {loads limit span} {
        set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
        set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
        set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $loads] <= $limit && max($x_span, $y_span) <= $span} {
            return [list $loads]
        }
        set axis [expr {$x_span >= $y_span ? 1 : 2}]
        set sorted [lsort -integer -index 0 [lmap load $loads {list [lindex [$load getAvgXY] $axis] $load}]]
        set half [expr {[llength $sorted] / 2}]
        set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
        set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
        return [concat [moorea_split $low $limit $span] [moorea_split $high $limit $span]]
    }
    set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}
    }] ?*]
    set clones 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set loads [lsearch -all -inline -not [lmap iterm [$gated getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        set inputs [lmap pin {CLK ENA SE} {[$gate findITerm $pin] getNet}]
        set groups [moorea_split $loads $gate_limit $gate_span]
        $gate swapMaster $gate_master
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set clone $gate
            } else {
                set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone$index]
                foreach pin {CLK ENA SE} net $inputs {
                    [$clone findITerm $pin] connect $net
                }
                set net [odb::dbNet_create $block [$gated getName]_clone$index]
                [$clone findITerm GCLK] connect $net
                foreach load $group {
                    $load disconnect
                    $load connect $net
                }
                incr clones
            }
            set xs [lmap load $group {lindex [$load getAvgXY] 1}]
            set ys [lmap load $group {lindex [$load getAvgXY] 2}]
            $clone setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $clone setPlacementStatus PLACED
            incr index
        }
    }
    global_connect
    puts "cts: [llength $gates] clock gates, $clones clones"

    source $::env(MOOREA_FLOW)/repair.tcl
    moorea_remove_gray_buffers

    # the enables now reach several clones each
    estimate_parasitics -placement
    repair_design

    # the tree builder would pull a movable mux back to the middle of its registers
    detailed_placement
    foreach mux $muxes {
        $mux setPlacementStatus FIRM
    }

    # core_clk tree
    # the tree builder's binary H-tree gave a register 12 to 14 stages of about 32 ps in
    # run r14, so core_clk gets a tree of wider branching: free registers in groups of up
    # to 20 within 20 um under a BUFx16f, then the leaf buffers and clock gate clones in
    # groups of up to eight under a BUFx24 at each group's centroid, level by level with
    # the span doubled from 40 um, up to one BUFx24 root, and a BUFx24 halfway along the
    # wire from the mux to the root
    set core_mux [lindex $muxes 0]
    set core_net [[$core_mux findITerm Y] getNet]
    set free {}
    set nodes {}
    foreach iterm [$core_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[string match ICG* [$master getName]]} {
            lappend nodes $iterm
        } else {
            lappend free $iterm
        }
    }

    proc moorea_drive_groups {groups master prefix} {
        set block [ord::get_db_block]
        set inputs {}
        set index 0
        foreach group $groups {
            set buffer [odb::dbInst_create $block $master ${prefix}_$index]
            set net [odb::dbNet_create $block ${prefix}_net_$index]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            foreach load $group {
                $load disconnect
                $load connect $net
            }
            $buffer setLocation {*}[moorea_centroid $group]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr index
        }
        return $inputs
    }

    set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    set node_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
    set leaves [moorea_split $free 20 [moorea_dbu 20]]
    lappend nodes {*}[moorea_drive_groups $leaves $leaf_master core_clock_leaf]
    set level 1
    set span 40
    while {[llength $nodes] > 8} {
        set groups [moorea_split $nodes 8 [moorea_dbu $span]]
        puts "cts: core_clk level $level, [llength $nodes] nodes in [llength $groups] groups within $span um"
        set nodes [moorea_drive_groups $groups $node_master core_clock_level$level]
        set span [expr {$span * 2}]
        incr level
    }
    set root [lindex [moorea_drive_groups [list $nodes] $node_master core_clock_root] 0]
    lassign [$core_mux getLocation] mux_x mux_y
    lassign [[$root getInst] getLocation] root_x root_y
    set trunk [odb::dbInst_create $block $node_master core_clock_trunk]
    set trunk_net [odb::dbNet_create $block core_clock_trunk_net]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $core_net
    [$trunk findITerm Y] connect $trunk_net
    $root connect $trunk_net
    $trunk setLocation [expr {($mux_x + $root_x) / 2}] [expr {($mux_y + $root_y) / 2}]
    $trunk setPlacementStatus PLACED
    global_connect
    puts "cts: core_clk tree of [llength $leaves] leaf buffers and [expr {$level - 1}] levels, root at ([expr {$root_x / 1000.0}], [expr {$root_y / 1000.0}])"

    # lane trees
    # the tree builder gave each lane a root and 16 leaves at the tips of an H-tree, and
    # the leaves that the clock split buffered once more arrived 25 to 35 ps after the
    # others (run r16, 80.5 to 96.2 ps of skew in six lanes), so each lane is grouped
    # like core_clk, with every leaf under one root BUFx24, since a level between them
    # put the registers two stages behind the capture registers' buffer
    foreach mux [lrange $muxes 1 end] lane {0 1 2 3 4 5 6 7 8 9 10 11} {
        set lane_net [[$mux findITerm Y] getNet]
        set free {}
        set nodes {}
        foreach iterm [$lane_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[string match ICG* [$master getName]]} {
                lappend nodes $iterm
            } else {
                lappend free $iterm
            }
        }
        set leaves [moorea_split $free 20 [moorea_dbu 20]]
        lappend nodes {*}[moorea_drive_groups $leaves $leaf_master lane_clock_${lane}_leaf]
        set lane_root [lindex [moorea_drive_groups [list $nodes] $node_master lane_clock_${lane}_root] 0]
        $lane_root connect $lane_net
        puts "cts: rx_clk_$lane tree of [llength $nodes] leaf buffers and gates under one root"
    }
    global_connect
    detailed_placement

    # the stage still calls the tree builder, which is given only the lane root nets; each
    # now drives one buffer, so the builder skips them all (CTS-0041) and adds nothing
    set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [lrange $::moorea_clock_roots 1 end]]]]

    # SRAM clock pins stay off the tree builder's macro tree and are hung on the register tree afterwards
    set ::moorea_sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {clk wclk rclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend ::moorea_sram_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    return
}

proc moorea_leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
            incr registers
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[moorea_leaf_nets [$output getNet]]
            }
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

proc moorea_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {0 0}
}

proc moorea_pin_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc moorea_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the tree builder leaves a sink unconnected where two clones stand at one point; such a
# gate takes the nearest leaf of the core tree
set core_root [[ord::get_db_block] findNet [lindex $::moorea_clock_roots 0]]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf [moorea_leaf_nets $core_root] {
        lassign [moorea_driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $clock connect $best
    puts "cts: clock gate [$inst getName] left without a clock, hung on [$best getName]"
}

foreach entry $::moorea_sram_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf [moorea_leaf_nets $root] {
        lassign [moorea_driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best $root
    }
    $iterm connect $best
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

proc moorea_loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [moorea_pin_net $inst output]
            if {$output ne "NULL"} {
                lappend loads {*}[moorea_loads_through_buffers $output]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# each lane's capture registers hang on the first buffer after its clock mux, which keeps their insertion short against data that changes at the pin
set block [ord::get_db_block]
set captures {}
foreach bterm [$block getBTerms] {
    if {![regexp {^rx_(?:valid|data)_(\d+)} [$bterm getName] -> lane] || [$bterm getNet] eq "NULL"} continue
    foreach load [moorea_loads_through_buffers [$bterm getNet]] {
        if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
            dict lappend captures $lane [$load getInst]
        }
    }
}
dict for {lane flops} $captures {
    set net [[[lindex $flops 0] findITerm CLK] getNet]
    set first_buffer ""
    while {[set driver [moorea_net_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set first_buffer $driver
        set net [moorea_pin_net $driver input]
    }
    if {$first_buffer eq ""} continue

    # a buffer of their own beside the first tree buffer, since in run r9 the first buffer
    # with its 33 extra sinks reached 175 ps of slew
    set flops [lsort -unique $flops]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] capture_clock_buffer_$lane]
    set root [odb::dbNet_create $block capture_clock_$lane]
    [$buffer findITerm A] connect [moorea_pin_net $first_buffer input]
    [$buffer findITerm Y] connect $root
    set xs [lmap flop $flops {lindex [$flop getLocation] 0}]
    set ys [lmap flop $flops {lindex [$flop getLocation] 1}]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    foreach flop $flops {
        set clock [$flop findITerm CLK]
        $clock disconnect
        $clock connect $root
    }
    puts "cts: [llength $flops] capture registers of lane $lane on [$root getName]"
}

global_connect

source $::env(MOOREA_FLOW)/scan.tcl
scan_restitch_by_leaf

# the placer buffers no input under case analysis, and the restitch moved the chain ends,
# so the scan ports get their buffers here
source $::env(MOOREA_FLOW)/repair.tcl
moorea_buffer_ports

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(MOOREA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf nets over the clock slew limit
# placement parasitics read 10 ps under the limit, because the worst clock pin of run r11
# read 82 ps at placement and 132 ps at global route
moorea_split_clock_nets [expr {$::env(MOOREA_REPAIR_CLOCK_SLEW) - 10}] _split

# the new chain ends drive long unbuffered wires to the scan_out pins, and the clones
# load the scan_enable net, which repair_design leaves alone under case analysis
estimate_parasitics -placement
moorea_repair_design
estimate_parasitics -placement
repair_timing_helper
detailed_placement
moorea_check_port_nets
moorea_check_names
check_placement -verbose
