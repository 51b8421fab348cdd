set level $::env(LEVEL)
source flow/$level.cfg.tcl
set build build/$level
read_db $build/5_2_route.odb
set block [ord::get_db_block]
source flow/corners.tcl
source flow/reroute.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}

# The SDC is read after the SPEF, because the port budgets pick their reference pins on the
# parasitics in memory when it is read.
set ::clock_tree_built 1
source $platform/setRC.tcl
foreach corner $repair_corners {
    read_spef -corner $corner $build/5_2_route.spef
}
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# VIOLATIONS ON THE ROUTED DATABASE
report_state $build/reports/5_3_eco_before.txt

# PLACEMENT BEFORE THE EDITS
set cells_before [placement]

# EDITS
# Slew is repaired with the test inputs' case lifted, as at global route. Hold and setup are
# repaired on the routed parasitics.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental -congestion_report_file $build/reports/5_3_eco_congestion_start.rpt
# Without an estimate, the repair judged its new nets by wire load (EST-0027): in run p16 a scan
# enable net that it buffered ended at 341.5 ps against 320. New nets are estimated on placement,
# because after detailed routing the global routes no longer reach every pin (RSZ-0074), and the
# routed nets keep their extraction.
estimate_parasitics -placement
foreach corner $repair_corners {
    read_spef -corner $corner $build/5_2_route.spef
}
unset_case_analysis [get_ports {scan_en test_mode}]
# The full reroute below moves slews by a few picoseconds, hence the level's own margin.
set margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 5}]
repair_design -slew_margin $margin -cap_margin $margin
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# With both corners loaded, the divided clock takes the slow corner's latency up to its divider at
# the fast one too, and its registers read hold misses of some 200 ps that sign-off, one corner at a
# time, does not see. In run t14 the repair stopped on the first of them with no buffer inserted,
# so the divided clock's data pins are left out of this pass.
if {[info exists divided_clock]} {
    set divided_pins [all_registers -data_pins -clock $divided_clock]
}

# WEST CAPTURE REGISTER
# rst_n has 200 ps between its budgets, less than 30 ps of which are left at SS once the derates
# of two clock paths near 600 ps are paid. The hold repair cannot close it within its margin and
# then stops for every endpoint (run t14: 78 other hold misses left after global route), so a west
# register that an input port feeds sits out of it. Delay stages go in front of such a register
# afterwards, one at a time, while its hold misses and its setup keeps 30 ps.
set west_pins {}
foreach pattern [expr {[info exists west_registers] ? $west_registers : {}}] {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
        set pin [get_pins [$inst getName]/D]
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[string first / [get_full_name $start]] < 0} {
                lappend west_pins $pin
                break
            }
        }
    }
}
proc repair_hold {} {
    if {[info exists ::divided_clock]} {
        set_false_path -hold -to $::divided_pins
    }
    if {[llength $::west_pins]} {
        set_false_path -hold -to $::west_pins
    }
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 10
    if {[info exists ::divided_clock]} {
        unset_path_exceptions -hold -to $::divided_pins
        repair_divided_hold
    }
    foreach pin $::west_pins {
        unset_path_exceptions -hold -to $pin
    }
}

# REGISTER CLOCK PINS
# The pass above leaves the divided clock's data pins out, and in run t16 sign-off found hold
# misses there. On t16's routed database a session with both corners loaded reads the paths that
# clk launches into them exactly as a session at SS alone does (reset_request -62.0 ps,
# s_axi_rdata[7] -34.9 ps, irq -16.5 ps), and 178.4 ps worse than a session at FF alone on each
# (-37.7, -19.1 and -9.9 ps). Paths that the divided clock launches read at FF as at FF alone
# within 0.6 ps (u_reset_ctrl.register_hold[1] -23.4 ps, s_axi_arready from its port -14.5 ps),
# and at SS as at SS alone or lower. So the crossings from clk are padded on the slow corner's
# figure alone, to twice the hold margin, because at the fast corner the misses and the stages'
# delays are both some 0.6 of the slow corner's; the divided clock's own paths are padded on the
# worse of both corners to the hold margin. Delay stages go in front of the register, one at a
# time, while its setup keeps 30 ps.
proc divided_hold_slack {pin from scenes} {
    set slack 1e9
    foreach scene $scenes {
        set path [find_timing_paths -from $from -to $pin -path_delay min -scenes $scene]
        if {$path ne ""} {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    }
    return $slack
}

proc pad_divided_pins {from scenes margin} {
    # Scan links into the register domain are timed in shift mode, where the bypass clocks it from
    # clk, and not here. The paths are read before the first edit, which leaves them dangling.
    set misses {}
    foreach scene $scenes {
        foreach path [find_timing_paths -from $from -to $::divided_pins -path_delay min \
                -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [get_property $path endpoint]]
            if {![string match */SI $pin] && ![dict exists $misses $pin]} {
                dict set misses $pin [get_property $path slack]
            }
        }
    }
    set total 0
    dict for {name before} $misses {
        set pin [get_pins $name]
        set stage 0
        while {[divided_hold_slack $pin $from $scenes] < $margin && [get_property $pin slack_max] > 30.0
                && $stage < 8} {
            insert_buffer -buffer_cell $::delay_buffer -load_pins $pin \
                -buffer_name divided_hold_[incr stage] -net_name divided_hold_$stage
        }
        incr total $stage
        puts [format "eco: %s from %.1f ps to %.1f ps of hold at %s after %d delay stages, setup %.1f ps" \
            $name $before [divided_hold_slack $pin $from $scenes] $scenes $stage [get_property $pin slack_max]]
    }
    puts "eco: [dict size $misses] register clock pins under [format %.1f $margin] ps at $scenes, $total delay stages"
}

proc repair_divided_hold {} {
    set others {}
    foreach clock [all_clocks] {
        if {[get_name $clock] ne $::divided_clock} {
            lappend others $clock
        }
    }
    pad_divided_pins $others [lindex $::repair_corners 0] [expr {2.0 * $::hold_margin}]
    pad_divided_pins [get_clocks $::divided_clock] $::repair_corners $::hold_margin
}
repair_hold
foreach pin $west_pins {
    set stage 0
    while {[get_property $pin slack_min] < 0 && [get_property $pin slack_max] > 30.0 && $stage < 6} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
            -buffer_name west_hold_[incr stage] -net_name west_hold_$stage
    }
    puts [format "eco: %s after %d delay stages, setup %.1f ps, hold %.1f ps" [get_full_name $pin] $stage \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Test mode clocks the register domain from clk through the bypass mux, so its scan links see
# other skews than in func. Their hold is repaired once more with test_mode at 1 and scan_en
# free, because OpenSTA passes no edge through a clock gate whose SE is held at 1. Functional
# data pins are taken out of this pass, which would otherwise pad the register crossings.
if {[info exists divided_clock]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set functional {}
    foreach pin [all_registers -data_pins] {
        if {![string match */SI [get_full_name $pin]]} {
            lappend functional $pin
        }
    }
    set_false_path -hold -to $functional
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
    unset_path_exceptions -hold -to $functional
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -skip_buffer_removal -repair_tns 100

# LEGALIZE NEW AND RESIZED CELLS
legalize_new $block $cells_before

# ROUTE AGAIN
# Routed incrementally, the changed nets stopped the detailed router on pins of untouched cells
# that had lost their access points (DRT-1231). So every signal wire goes, the global routes stay,
# and the detailed router runs once more over the whole block.
set changed 0
dict for {name state} [placement] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        incr changed
    }
}
puts "eco: $changed cells new, moved or resized"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt
global_connect
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"
check_antennas -verbose
write_db $build/5_3_eco.odb

# VIOLATIONS AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build/5_3_eco.spef
}
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
report_state $build/reports/5_3_eco_after.txt

# SECOND ROUND ON THE REROUTED NETS
# The full reroute above moves slews by more than the margin on some nets: in run t13, 38 logic
# pins ended at up to 460 ps against 320. A level may repair slew, capacitance, hold and setup
# once more on the new extraction (eco_rounds). Only the nets whose pins changed lose their wires
# this time.
if {[info exists eco_rounds] && $eco_rounds > 1} {
    set cells_before [placement]
    global_route -start_incremental -congestion_report_file $build/reports/5_3_eco_congestion_start.rpt
    estimate_parasitics -placement
    foreach corner $repair_corners {
        read_spef -corner $corner $build/5_3_eco.spef
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $margin -cap_margin $margin
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_hold
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    # The first round judged its new nets by wire load (EST-0027): in run t15 the return gate's
    # enable read +11.0 ps after it and -61.7 ps on the rerouted nets, behind a hold buffer at
    # noc_rsp_valid. Setup is repaired again here on the extraction, by sizing first.
    repair_timing -setup -skip_buffer_removal -repair_tns 100
    legalize_new $block $cells_before
    set touched [nets_of_cells $block [changed_cells $cells_before [placement]]]
    puts "eco: second round, [dict size $touched] nets rerouted"
    global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt
    global_connect
    destroy_wires $block [dict keys $touched]
    detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations routing violations after the second round"
    check_antennas -verbose
    write_db $build/5_3_eco.odb
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_3_eco.spef
    foreach corner $repair_corners {
        read_spef -corner $corner $build/5_3_eco.spef
    }
    read_sdc constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    report_state $build/reports/5_3_eco_after.txt
}
