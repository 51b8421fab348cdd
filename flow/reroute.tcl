# EDITS ON A ROUTED DATABASE
# Shared by the ECO stage (eco.tcl) and the fix stage (fix.tcl) of each level: the state report,
# the placement before and after an edit, the legalization of new and resized cells, and the
# changed nets. The late change's insertion (eco_insert.tcl) uses the reroute below and still
# defines its own state report, placement and legalization, which replace these when it runs.
# The procedures that take no block read the global one.

# Violations at each repair corner, written to $file and printed.
proc report_state {file} {
    sta::redirect_file_begin $file
    foreach corner $::repair_corners {
        puts "corner $corner"
        report_checks -scenes $corner -path_delay min_max -format end -group_path_count 3 -digits 1
    }
    report_tns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
    sta::redirect_file_end
    puts [exec cat $file]
}

# The placement of every instance: {name {location orientation master}}.
proc cell_states {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $cells
}

proc placement {} {
    return [cell_states $::block]
}

# Cells that kept their place and master since $before are locked, so that only the new and the
# resized ones move.
proc legalize_new {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]} {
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

# Instances that are new, or whose place, orientation or master changed.
proc changed_cells {before after} {
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    return $changed
}

# Signal nets on the pins of the named instances, as a dict of names.
proc nets_of_cells {block names} {
    set nets [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] 1
            }
        }
    }
    return $nets
}

proc signal_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# The global routes of the changed nets are already updated (global_route -end_incremental).
# The nets in $nets and those on the pins of every cell that shares a row with a changed cell
# within a micron of it lose their wires, and the detailed router runs. An untouched pin beside
# a new cell can lose its access point, and the router then stops on it (DRT-1231) at the end of
# its pass. A second incremental attempt with the named nets added stalled both times it was
# tried on p15 (at 1,356 and 719 violations), so after a stop every signal wire goes and the
# router runs once over the whole block. Returns the dict of nets that were routed again.
# $report is the path prefix of the router's logs and DRC report.
proc reroute {block nets changed report} {
    set dbu [$block getDbUnitsPerMicron]
    set bins [dict create]
    set bin_width [expr {2 * $dbu}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set box [$inst getBBox]
        for {set bin [expr {[$box xMin] / $bin_width}]} {$bin <= [$box xMax] / $bin_width} {incr bin} {
            dict lappend bins "[$box yMin],$bin" $inst
        }
    }
    set neighbours {}
    foreach name $changed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set low [expr {[$box xMin] - $dbu}]
        set high [expr {[$box xMax] + $dbu}]
        for {set bin [expr {$low / $bin_width}]} {$bin <= $high / $bin_width} {incr bin} {
            if {![dict exists $bins "[$box yMin],$bin"]} continue
            foreach neighbour [dict get $bins "[$box yMin],$bin"] {
                set other [$neighbour getBBox]
                if {[$other xMax] < $low || [$other xMin] > $high} continue
                lappend neighbours [$neighbour getName]
            }
        }
    }
    set nets [dict merge $nets [nets_of_cells $block [lsort -unique $neighbours]]]
    destroy_wires $block [dict keys $nets]
    puts "reroute: [dict size $nets] nets on the [llength $changed] changed cells and the cells beside them"
    set route [list detailed_route -output_drc ${report}_drc.rpt -verbose 1]
    if {[catch {tee -file ${report}_droute.log $route} message]} {
        puts "reroute: detailed route stopped ($message), every signal wire removed and the whole block routed again"
        set nets [dict create]
        foreach name [signal_nets $block] {
            dict set nets $name 1
        }
        destroy_wires $block [dict keys $nets]
        tee -file ${report}_droute_full.log $route
    }
    return $nets
}
