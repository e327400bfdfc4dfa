proc moorea_repair_report {stage} {
    puts "repair: $stage"
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# clock nets whose sinks spread too far for one driver
# each is split by halving across its longer side until a group has at most 12 sinks
# within 20 um; a clock gate gets a clone for each group and any other driver a buffer
# for each group, so that every sink keeps the depth of its neighbours, and a gate whose
# sinks already lie close together takes a stronger size
proc moorea_split_loads {loads limit span} {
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
    return [concat [moorea_split_loads $low $limit $span] [moorea_split_loads $high $limit $span]]
}

proc moorea_centroid {loads} {
    set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
    set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc moorea_split_clock_nets {slew_limit tag} {
    set block [ord::get_db_block]
    set clock_nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && ![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend clock_nets [list $inst [$iterm getNet]]
            }
        }
    }
    set split_nets 0
    set new_drivers 0
    set sink_limit 12
    set span_limit [moorea_dbu 20]
    set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    set resized_gates 0
    foreach entry $clock_nets {
        lassign $entry driver net
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        if {[llength $loads] < 2} continue

        # only nets that reach registers or macros, since a split higher up adds a
        # buffer stage to part of the tree
        set reaches_sinks 0
        foreach load $loads {
            set master [[$load getInst] getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
                set reaches_sinks 1
                break
            }
        }
        if {!$reaches_sinks} continue

        set worst 0
        foreach load $loads {
            set worst [expr {max($worst, [get_property [get_pins [$load getName]] slew_max])}]
        }
        if {$worst <= $slew_limit} continue
        set groups [moorea_split_loads $loads $sink_limit $span_limit]
        if {[llength $groups] < 2} {
            if {[string match ICG* [[$driver getMaster] getName]]} {
                $driver swapMaster $strong_gate
                incr resized_gates
            }
            continue
        }
        incr split_nets
        set index 0
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set inputs [lmap pin {CLK ENA SE} {[$driver findITerm $pin] getNet}]
            foreach group $groups {
                if {$index == 0} {
                    set gate $driver
                } else {
                    set gate [odb::dbInst_create $block [$driver getMaster] [$driver getName]$tag$index]
                    foreach pin {CLK ENA SE} input $inputs {
                        [$gate findITerm $pin] connect $input
                    }
                    set group_net [odb::dbNet_create $block [$net getName]$tag$index]
                    [$gate findITerm GCLK] connect $group_net
                    foreach load $group {
                        $load disconnect
                        $load connect $group_net
                    }
                    incr new_drivers
                }
                $gate setLocation {*}[moorea_centroid $group]
                $gate setPlacementStatus PLACED
                incr index
            }
        } else {
            foreach group $groups {
                set buffer [odb::dbInst_create $block $clock_buffer [$driver getName]$tag$index]
                set group_net [odb::dbNet_create $block [$net getName]$tag$index]
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $group_net
                foreach load $group {
                    $load disconnect
                    $load connect $group_net
                }
                $buffer setLocation {*}[moorea_centroid $group]
                $buffer setPlacementStatus PLACED
                incr new_drivers
                incr index
            }
        }
    }
    global_connect
    puts "repair: $split_nets clock nets over $slew_limit ps split, $new_drivers gates and buffers added, $resized_gates gates resized"
}

# a buffer between each port and its logic
proc moorea_buffer_ports {} {
    set block [ord::get_db_block]
    set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [regexp {^(core|rx|scan)_clk} [$bterm getName]]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} continue
        # a hold cell that a later repair put on the port net buffers it as well, and in
        # run r18's route the ECO otherwise tried to make a second port_net of one name
        set buffered 1
        foreach iterm $iterms {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set buffered 0
            }
        }
        if {$buffered} continue
        # the port keeps its net, whose name is the port's, and the logic moves to a new
        # net; a net named after an output port but cut from it is written to the netlist
        # as the port bit itself, which in run r13 joined a register's output to scan_out[15]
        set name [regsub -all {[][]} [$bterm getName] _]
        set suffix ""
        set index 0
        while {[$block findInst port_buffer_$name$suffix] ne "NULL" || [$block findNet port_net_$name$suffix] ne "NULL"} {
            set suffix _[incr index]
        }
        set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name$suffix]
        set logic_net [odb::dbNet_create $block port_net_$name$suffix]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $logic_net
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $logic_net
        } else {
            [$buffer findITerm A] connect $logic_net
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    global_connect
    puts "repair: $port_buffers port buffers added"
}

# buffer chains on the gray pointer bits
# timing repair strung up to 20 buffers in series ahead of a first synchronizer stage in
# run r9, which alone broke the 200 ps spread of that bus; every buffer with a single load
# between a bit's last gate and its synchronizer goes, and slew repair below buffers the
# wire again where it needs it
proc moorea_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc moorea_remove_gray_buffers {} {
    set block [ord::get_db_block]
    set chain_buffers {}
    foreach inst [$block getInsts] {
        if {![regexp {u_(write|read)_pointer_sync\.stage1_q} [$inst getName]]} continue
        set net [[$inst findITerm D] getNet]
        while {[set driver [moorea_driver $net]] ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
            if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![regexp {^\w+$} [$driver getName]]} break
            lappend chain_buffers [$driver getName]
            set net [[$driver findITerm A] getNet]
        }
    }
    # remove_buffers strips every buffer of the design when a name matches nothing, so only
    # plain names that the database holds are passed
    if {[llength $chain_buffers]} {
        if {[llength [get_cells $chain_buffers]] != [llength $chain_buffers]} {
            utl::error FLW 941 "gray pointer buffers not found by name"
        }
        remove_buffers {*}$chain_buffers
    }
    puts "repair: [llength $chain_buffers] buffers removed from gray pointer bits"
}

# signal nets whose loads spread too far for one driver
# repair_design left 7 clock gate SE pins of the port 5 FIFO over 320 ps at FF on run
# r18's route: scan_enable reaches them through a chain of buffers that ends on one
# BUFx24 with 76 loads over 45 by 41 um, and nothing limits fanout; a net with more than
# 24 loads and a load slew over the limit is split by halving across its longer side
# until a group has at most 24 loads within 20 um, and each group gets a buffer of its own
# on the net
proc moorea_split_wide_nets {slew_limit tag} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
    set wide_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        if {[llength $loads] <= 24 || [moorea_driver $net] eq ""} continue
        set worst 0
        foreach load $loads {
            set slew [get_property [get_pins [$load getName]] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst > $slew_limit} {
            lappend wide_nets [list $net $loads]
        }
    }
    set new_buffers 0
    foreach entry $wide_nets {
        lassign $entry net loads
        set groups [moorea_split_loads $loads 24 [moorea_dbu 20]]
        foreach group $groups {
            set buffer [odb::dbInst_create $block $buffer_master wide_buffer$tag$new_buffers]
            set group_net [odb::dbNet_create $block wide_net$tag$new_buffers]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $group_net
            foreach load $group {
                $load disconnect
                $load connect $group_net
            }
            $buffer setLocation {*}[moorea_centroid $group]
            $buffer setPlacementStatus PLACED
            incr new_buffers
        }
    }
    global_connect
    puts "repair: [llength $wide_nets] signal nets with loads over $slew_limit ps split, $new_buffers buffers added"
}

# slew and capacitance, with the test enables free so that their nets are seen
proc moorea_repair_design {} {
    unset_case_analysis [get_ports scan_enable]
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports scan_enable]
    set_case_analysis 0 [get_ports scan_mode]
    moorea_repair_report "after design repair"
}

proc moorea_repair_timing {} {
    repair_timing -setup -setup_margin $::env(MOOREA_REPAIR_SETUP_MARGIN) -repair_tns 100 -verbose
    moorea_repair_report "after setup repair"
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    moorea_repair_report "after hold repair"
}

# a net that carries a port's name but not the port is written to the netlist as the
# port bit, which joins two drivers there
proc moorea_check_port_nets {} {
    set block [ord::get_db_block]
    set misnamed {}
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net ne "NULL" && [$bterm getNet] ne $net} {
            lappend misnamed [$bterm getName]
        }
    }
    if {[llength $misnamed]} {
        utl::error FLW 942 "nets named after ports but not connected to them: $misnamed"
    }
    puts "repair: every net named after a port connects to it"
}

# a Verilog netlist cannot hold a cell and a wire of one name, and the final netlist of
# run r16 stopped every netlist check on a tree buffer named like its output net
proc moorea_check_names {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] 1
    }
    set clashes {}
    foreach inst [$block getInsts] {
        if {[dict exists $nets [$inst getName]]} {
            lappend clashes [$inst getName]
        }
    }
    if {[llength $clashes]} {
        utl::error FLW 943 "[llength $clashes] instances share their name with a net, first [lrange $clashes 0 4]"
    }
    puts "repair: no instance shares its name with a net"
}
