proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 911 "scan port $name is missing from the netlist"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# every plain flop becomes the scan flop of the same drive, with SE on the scan_enable port
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set enable [scan_port_net scan_enable]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} continue
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops replaced by SDFH scan flops"

    # the rtl ties each clock gate's test enable low, so in shift mode a gated register would
    # hold; the gates open on scan_enable instead
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        $test_enable disconnect
        $test_enable connect $enable
        incr gates
    }
    puts "scan: $gates clock gates opened by scan_enable"

    # tie cells left without loads
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set loaded 0
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            lappend nets $net
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set loaded 1
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $inst
            foreach net $nets {
                odb::dbNet_destroy $net
            }
        }
    }

    # a destroyed flop leaves the exceptions that named its D pin with no -to, which would turn each Gray pointer bound
    # into a bound on every path of its clock, so the exceptions are cleared and the constraints read again
    unset_path_exceptions -from [all_clocks]
    moorea_read_sdc_strict
}

# a serpentine over rows of 10 um keeps each hop short
proc scan_order {flops} {
    set keyed {}
    foreach flop $flops {
        set x [[$flop getBBox] xMin]
        set y [[$flop getBBox] yMin]
        set strip [expr {int([moorea_microns $y] / 10.0)}]
        set key [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $key $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_is_first_stage {flop} {
    return [string match {*.stage1_q*} [$flop getName]]
}

# a chain must not end on a synchronizer's first stage nor on a flop that already drives a port
proc scan_fit_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $chain $index]
        set net [[$flop findITerm QN] getNet]
        if {![scan_is_first_stage $flop] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    utl::error FLW 912 "no flop can end a scan chain of [llength $chain]"
}

# a tie cell or buffer left with no load after scan_out is rewired goes too
proc scan_remove_dead_driver {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {$input ne "NULL"} {
            scan_remove_dead_driver $input
        }
    }
}

proc scan_connect {chain index} {
    set block [ord::get_db_block]
    set previous [scan_port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            while {[$block findNet "scan_chain_${index}_[incr ::scan_new_nets]"] ne "NULL"} {}
            set previous [odb::dbNet_create $block "scan_chain_${index}_$::scan_new_nets"]
            [$flop findITerm QN] connect $previous
        }
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        scan_remove_dead_driver $old
    }
    $output connect $previous
}

# chains 0 to 11 hold lane N's rx domain, chains 12 to 23 split core_clk evenly
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set domains {}
    foreach pin [get_pins */CLK] {
        set flop [sta::sta_to_db_inst [$pin instance]]
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] != 1} {
            utl::error FLW 913 "scan flop [$flop getName] is clocked by {$clocks}"
        }
        dict lappend domains [lindex $clocks 0] $flop
    }

    set chains {}
    for {set lane 0} {$lane < 12} {incr lane} {
        if {![dict exists $domains rx_clk_$lane]} {
            utl::error FLW 914 "no scan flops in rx_clk_$lane"
        }
        lappend chains [scan_order [dict get $domains rx_clk_$lane]]
        dict unset domains rx_clk_$lane
    }
    set core [scan_order [dict get $domains core_clk]]
    dict unset domains core_clk
    if {[dict size $domains]} {
        utl::error FLW 915 "scan flops in unexpected clocks [dict keys $domains]"
    }
    set count [llength $core]
    for {set part 0} {$part < 12} {incr part} {
        set first [expr {$part * $count / 12}]
        set last [expr {($part + 1) * $count / 12 - 1}]
        lappend chains [lrange $core $first $last]
    }

    set ::scan_new_nets 0
    set index 0
    foreach chain $chains {
        set chain [scan_fit_end $chain]
        scan_connect $chain $index
        puts [format "scan: chain %2d, %5d flops, ends on %s" $index [llength $chain] [[lindex $chain end] getName]]
        incr index
    }
}

# scan flops of chain index, from scan_in to scan_out, through the buffers that repair added
proc scan_chain_flops {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 916 "scan chain $index is broken at net [$net getName]"
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            set flops [linsert $flops 0 $driver]
            set net [[$driver findITerm SI] getNet]
        } else {
            set net [moorea_pin_net $driver input]
        }
        if {$net eq "NULL"} {
            utl::error FLW 917 "scan chain $index is open at [$driver getName]"
        }
    }
    return $flops
}

proc scan_remove_dead_buffer {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} return
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} return
    set input [moorea_pin_net $driver input]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        scan_remove_dead_buffer $input
    }
}

# after the tree each chain keeps its flops but takes them leaf by leaf, so that a shift
# hop crosses between two clock leaves, whose arrivals differ by up to the skew, only once
# a leaf; the hops inside a leaf then need no hold buffers
proc scan_restitch_by_leaf {} {
    set block [ord::get_db_block]
    set ::scan_new_nets 0
    set total_hops 0
    set crossing_hops 0
    for {set index 0} {$index < 24} {incr index} {
        set flops [scan_chain_flops $index]

        # strips of leaves from the farthest to the nearest of the scan_out pin, which is
        # timed in the functional mode against its chain's clock
        set pin_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set leaves {}
        foreach flop $flops {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set keyed {}
        dict for {leaf members} $leaves {
            set xs [lmap flop $members {lindex [$flop getLocation] 0}]
            set ys [lmap flop $members {lindex [$flop getLocation] 1}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set strip [expr {int([moorea_microns [expr {abs($y - $pin_y)}]] / 20.0)}]
            lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $members]
        }
        set order {}
        foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order {*}[scan_order [lindex $entry 2]]
        }
        set order [scan_fit_end $order]

        set old_nets {}
        foreach flop $order {
            set si [$flop findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
        }
        # the net left behind loses the port's name, since a net named after a port but
        # cut from it is written to the netlist as the port bit (scan_out[15] in run r13)
        set output [$block findBTerm "scan_out\[$index\]"]
        set output_net [$output getNet]
        lappend old_nets $output_net
        $output disconnect
        if {$output_net ne "NULL" && [$output_net getName] eq [$output getName]} {
            $output_net rename "scan_out_${index}_released"
        }
        scan_connect $order $index
        foreach net [lsort -unique $old_nets] {
            scan_remove_dead_buffer $net
        }

        set previous ""
        foreach flop $order {
            set leaf [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $previous ne $leaf} {
                incr crossing_hops
            }
            set previous $leaf
            incr total_hops
        }
    }
    puts "scan: chains stitched again by clock leaf, $crossing_hops of $total_hops hops between leaves"
}
