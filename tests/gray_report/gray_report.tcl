# usage: MOOREA_DATABASE=DB.odb MOOREA_PARASITICS=placement|global_route|FILE.spef MOOREA_CORNER=slow|fast
#        MOOREA_PLATFORM=DIR MOOREA_LIB_DIR=DIR MOOREA_SDC=func.sdc openroad -exit gray_report.tcl
# optional: MOOREA_BIT_LIMIT and MOOREA_SPREAD_LIMIT in ps, MOOREA_REPORT_FILE
proc fail {message} {
    puts "gray_report: $message"
    puts "gray_report: FAIL"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

proc load_design {} {
    set corner [setting MOOREA_CORNER]
    if {![dict exists {slow SS fast FF} $corner]} {
        fail "corner $corner is neither slow nor fast"
    }
    set tag [dict get {slow SS fast FF} $corner]
    # the library releases that the platform reads
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach flavor {L R SL} {
            set files [glob -nocomplain [setting MOOREA_PLATFORM]/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_$release.lib*]
            if {[llength $files] != 1} {
                fail "expected one $group ${flavor}VT $tag library, found [llength $files]"
            }
            read_liberty [lindex $files 0]
        }
    }
    foreach macro {fakeram_256x128 fakeregfile_32x46} {
        set file [setting MOOREA_LIB_DIR]/$macro.lib
        if {![file readable $file]} {
            fail "cannot read $file"
        }
        read_liberty $file
    }

    set database [setting MOOREA_DATABASE]
    if {![file readable $database]} {
        fail "cannot read $database"
    }
    read_db $database

    source [setting MOOREA_PLATFORM]/setRC.tcl
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    read_sdc [setting MOOREA_SDC]
    set_propagated_clock [all_clocks]

    set parasitics [setting MOOREA_PARASITICS]
    switch -- $parasitics {
        placement { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        default {
            if {![file readable $parasitics]} {
                fail "cannot read parasitics $parasitics"
            }
            read_spef $parasitics
        }
    }

    # a full timing update, so that every clock pin holds its arrivals before they are read
    report_worst_slack -max
    return $corner
}

if {[catch {load_design} message]} {
    fail $message
}
set corner $::env(MOOREA_CORNER)
set bit_limit [setting MOOREA_BIT_LIMIT 800]
set spread_limit [setting MOOREA_SPREAD_LIMIT 200]

# a pointer is 6 bits wide, the 5-bit buffer address and its wrap bit
set pointer_bits 6

# late arrival of the clock's rising edge at a register clock pin, in seconds
proc clock_arrival {pin clock} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} continue
        if {$name ne $clock} continue
        if {$arrival eq "" || [$path arrival] > $arrival} {
            set arrival [$path arrival]
        }
    }
    $paths finish
    if {$arrival eq ""} {
        fail "no $clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# data path delay in ps from the launching Gray flop's clock pin to each first synchronizer stage
proc bit_delays {lane direction} {
    set launch_clock [dict get [list write rx_clk_$lane read core_clk] $direction]
    set pins [get_pins -quiet "g_lane?$lane?.u_lane_buffer.u_${direction}_pointer_sync.stage1_q*/D"]
    if {[llength $pins] != $::pointer_bits} {
        fail "lane $lane $direction pointer has [llength $pins] synchronizer bits, not $::pointer_bits"
    }
    set delays {}
    foreach pin $pins {
        set ends [find_timing_paths -to $pin -path_delay max]
        if {[llength $ends] != 1} {
            fail "no timed path to [get_full_name $pin]"
        }
        set path [[lindex $ends 0] path]
        set clock_pin ""
        foreach along [lrange [$path pins] 1 end] {
            if {[string match */CLK [get_full_name $along]]} {
                set clock_pin $along
                break
            }
        }
        if {$clock_pin eq ""} {
            fail "path to [get_full_name $pin] has no launching register"
        }
        set launch [get_name [$clock_pin instance]]
        if {![string match "g_lane?$lane?.u_lane_buffer.${direction}_gray*" $launch]} {
            fail "[get_full_name $pin] is launched by $launch, not by the $direction Gray pointer"
        }
        lappend delays [expr {([$path arrival] - [clock_arrival $clock_pin $launch_clock]) * 1e12}]
    }
    return $delays
}

set lines [list [format "Gray pointer buses at the %s corner, launch clock pin to first synchronizer D, limits %s ps a bit and %s ps spread" \
    $corner $bit_limit $spread_limit]]
lappend lines [format "%-4s %-5s %-21s %5s %9s %9s %8s  %s" lane bus direction bits fastest slowest spread result]
set failures 0
set worst_bit 0.0
set worst_spread 0.0
for {set lane 0} {$lane < 12} {incr lane} {
    foreach direction {write read} {
        if {[catch {bit_delays $lane $direction} delays]} {
            fail $delays
        }
        set sorted [lsort -real $delays]
        set fastest [lindex $sorted 0]
        set slowest [lindex $sorted end]
        set spread [expr {$slowest - $fastest}]
        set worst_bit [expr {max($worst_bit, $slowest)}]
        set worst_spread [expr {max($worst_spread, $spread)}]
        set result pass
        if {$slowest > $bit_limit || $spread > $spread_limit} {
            set result FAIL
            incr failures
        }
        set path [dict get {write "rx_clk to core_clk" read "core_clk to rx_clk"} $direction]
        lappend lines [format "%-4d %-5s %-21s %5d %9.1f %9.1f %8.1f  %s" $lane $direction $path [llength $delays] \
            $fastest $slowest $spread $result]
    }
}
lappend lines [format "worst bit %.1f ps, worst spread %.1f ps" $worst_bit $worst_spread]

puts [join $lines "\n"]
if {[info exists ::env(MOOREA_REPORT_FILE)] && $::env(MOOREA_REPORT_FILE) ne ""} {
    set handle [open $::env(MOOREA_REPORT_FILE) w]
    puts $handle [join $lines "\n"]
    close $handle
}
if {$failures} {
    puts "gray_report: $failures buses over their limits"
    puts "gray_report: FAIL"
    exit 1
}
puts "gray_report: PASS"
exit 0
