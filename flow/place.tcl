set level $::env(LEVEL)
source flow/$level.cfg.tcl
set build build/$level
read_db $build/2_2_pdn.odb
source flow/kit.tcl
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# GENERATED CLOCK NETS
# Repair cloned the register clock's mux, and the clone's registers lost the generated clock.
# The nets that generated clocks start on stay as synthesized until the tree is built.
set generated_nets {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend generated_nets {*}[get_nets -of_objects [get_property $clock sources]]
    }
}
if {[llength $generated_nets]} {
    set_dont_touch $generated_nets
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REGIONS
# Global placement does not hold inclusive regions. Their registers, the tap registers, have some
# 400 ps to spare on the D side, so each is moved under the port that it drives, at the top of
# its region, with the inverters and buffers between, and left to detailed placement.
foreach region [$block getRegions] {
    set top_y [expr {[[lindex [$region getBoundaries] 0] yMax] - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    foreach inst [$region getRegionInsts] {
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
        set path [list $inst]
        set net [[$inst getFirstOutput] getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength $path] < 6} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend path [$iterm getInst]
                    set next [[[$iterm getInst] getFirstOutput] getNet]
                }
            }
            set net $next
        }
        if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
        set port [[lindex [$net getBTerms] 0] getBBox]
        foreach cell $path {
            $cell setLocation [expr {([$port xMin] + [$port xMax]) / 2}] $top_y
        }
    }
}

# SCAN CHAINS
# The flops are cut into vertical slices of equal count, west to east, one a chain. Each chain
# runs from the flop nearest its scan_in port to its nearest unvisited neighbour, and so on.
# SDFHx* has only QN, so every stage inverts.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set link_limit [expr {$scan_link_limit * $dbu}]
set lengths {}
set link_buffers 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set left [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set box [$scan_in getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $left {
            set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend order [list $x $y $inst]
        set left [lreplace $left $best $best]
    }

    # Do not end a chain on a flop that the settings name, such as a synchronizer's first stage.
    foreach pattern $scan_chain_avoid_ends {
        if {[string match $pattern [[lindex $order end 2] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }
    }

    # A long link gets a buffer at its source, so that the scan wire does not load a functional path.
    set previous [$scan_in getNet]
    set from {}
    foreach flop $order {
        lassign $flop x y inst
        if {[llength $from] && abs($x - [lindex $from 0]) + abs($y - [lindex $from 1]) > $link_limit} {
            set buffer [odb::dbInst_create $block $buffer_master "scan_link_buffer_[incr link_buffers]"]
            set link [odb::dbNet_create $block "scan_link_$link_buffers"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $link
            $buffer setLocation {*}[lrange $from 0 1]
            $buffer setPlacementStatus PLACED
            set previous $link
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        set from [list $x $y]
    }

    # The RTL ties scan_out low. The port moves to a new net that a buffer drives from the chain.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $tied rename "[$tied getName]_tied"
    $port disconnect
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$from
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
}

# Buffers and ties that drove only the old tie-offs go.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
}
odb::dbIntProperty_create $block scan_chains $scan_chains
puts "scan: chains of $lengths flops, $link_buffers links buffered"

# PORT BUFFERS
# Every port gets its own buffer, of the drive that the SDC puts outside. buffer_ports leaves out
# inputs under case analysis, so the test inputs get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_buffer
}

# TIE CELLS
# Synthesis gives each constant one tie cell, and repair_design leaves tie nets alone. At the top
# one TIELO drove the constant outputs' port buffers at an 833 ps slew, so there each load gets
# a tie cell of its own.
if {[info exists split_ties] && $split_ties} {
    foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
        repair_tie_fanout -separation 1.0 $tie
    }
}

# REPAIR
# Case analysis hides the scan_en and test_mode nets from repair_design, and scan_en alone
# reaches some 4,000 SE pins. Those two nets are repaired with the case lifted, because
# shift mode switches them.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
# A level may bound the fanout (repair_max_fanout), for nets whose routed wire the estimate misses:
# at the top, scan-enable nets of 38 loads in 46 um routed to 470 ps of slew.
if {[info exists repair_max_fanout]} {
    set_max_fanout $repair_max_fanout [current_design]
}
repair_design
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set summary $build/reports/3_place_summary.txt
sta::redirect_file_begin $summary
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
sta::redirect_file_end
puts [exec cat $summary]
sta::redirect_file_begin $build/reports/3_place.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

write_db $build/3_place.odb

# VIEWS
if {$write_abstract} {
    write_abstract_lef -bloat_occupied_layers $build/$top.lef
}
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/3_place.png
