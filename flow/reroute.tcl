# REROUTE AFTER AN EDIT ON A ROUTED DATABASE
# Shared by the ECO stage of each level (eco.tcl) and by the late change's insertion
# (eco_insert.tcl). The global routes of the changed nets are already updated
# (global_route -end_incremental).

# The placement of every instance: {name {location orientation master}}.
proc cell_states {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $cells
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
