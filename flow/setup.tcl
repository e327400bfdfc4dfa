proc moorea_microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc moorea_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline of the L in database units: die box, core box and the notch in the northeast corner
proc moorea_outline {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set die_width [expr {[$die xMax] - [$die xMin]}]
    set die_height [expr {[$die yMax] - [$die yMin]}]

    set notch_x [expr {[$die xMax] - int(ceil($::env(MOOREA_NOTCH_WIDTH) * $die_width / $site_width)) * $site_width}]
    set notch_y [expr {[$core yMin] + int(($die_height * (1.0 - $::env(MOOREA_NOTCH_HEIGHT)) - [$core yMin]) / $row_height) * $row_height}]

    return [dict create \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        notch [list $notch_x $notch_y [$die xMax] [$die yMax]] \
        site_width $site_width row_height $row_height]
}

proc moorea_l_area {outline} {
    lassign [dict get $outline core] x0 y0 x1 y1
    lassign [dict get $outline notch] notch_x notch_y
    return [expr {[moorea_microns [expr {$x1 - $x0}]] * [moorea_microns [expr {$y1 - $y0}]] \
        - [moorea_microns [expr {$x1 - $notch_x}]] * [moorea_microns [expr {$y1 - $notch_y}]]}]
}

proc moorea_instance_index {inst} {
    if {![regexp {\[(\d+)\\?\]\.} [$inst getName] -> index]} {
        utl::error FLW 901 "no generate index in macro name [$inst getName]"
    }
    return $index
}

proc moorea_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [moorea_instance_index $inst] $inst]
        }
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# the SDC is read again with its messages captured, so that a name matching nothing stops the flow
proc moorea_read_sdc_strict {} {
    utl::teeStringBegin
    set failed [catch {read_sdc $::env(MOOREA_SDC)} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 902 "reading $::env(MOOREA_SDC) failed: $message"
    }
    set problems [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|not found|no valid}]
    if {[llength $problems]} {
        utl::error FLW 903 "constraints name objects that do not exist:\n[join $problems \n]"
    }
}

# before stitching, the SI pins of the scan flops are the only endpoints allowed to stay unconstrained
proc moorea_check_constraints {{chains stitched}} {
    moorea_read_sdc_strict

    utl::teeStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
    set text [string trim [utl::teeStringEnd]]
    if {$text ne ""} {
        utl::error FLW 904 "check_setup found unclocked ports, clock conflicts or loops"
    }

    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set text [utl::redirectStringEnd]
    set endpoints [lsearch -all -inline -regexp [split $text "\n"] {^\s+\S}]
    if {$chains eq "unstitched"} {
        set endpoints [lsearch -all -inline -not -glob $endpoints {*/SI}]
    }
    if {[llength $endpoints]} {
        puts [join [lrange $endpoints 0 19] "\n"]
        utl::error FLW 907 "[llength $endpoints] unconstrained endpoints"
    }
}

proc moorea_check_macros {} {
    set outline [moorea_outline]
    lassign [dict get $outline core] core_x0 core_y0 core_x1 core_y1
    lassign [dict get $outline notch] notch_x notch_y
    set boxes {}
    set failures 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            puts "macro $name is not fixed"
            incr failures
        }
        if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
            puts "macro $name lies outside the core"
            incr failures
        }
        if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
            puts "macro $name enters the notch"
            incr failures
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "macro $name overlaps $other_name"
                incr failures
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$failures} {
        utl::error FLW 905 "$failures illegal macro placements"
    }
}

# before legalization only the grid, the macros and the taps can be judged by geometry
proc moorea_check_supplies {{cells placed}} {
    set block [ord::get_db_block]
    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr floating
                if {$floating <= 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$floating} {
        utl::error FLW 908 "$floating supply pins are unconnected"
    }
    set mode [expr {$cells eq "placed" ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$mode -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
    }
}

# only new, moved and resized cells are legalized
proc moorea_start_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

proc moorea_legalize {start_places} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_places $name] \
                && [dict get $start_places $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
