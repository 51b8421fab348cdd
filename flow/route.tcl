set level $::env(LEVEL)
source flow/$level.cfg.tcl
set build build/$level
read_db $build/4_cts.odb
set block [ord::get_db_block]

source flow/corners.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*}

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose \
    {*}[expr {[info exists global_route_args] ? $global_route_args : {}}]

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
sta::redirect_file_begin $build/reports/5_1_grt_pre_repair.txt
report_checks -scenes SS -path_delay max -format end -group_path_count 3 -digits 1
report_checks -scenes FF -path_delay min -format end -group_path_count 3 -digits 1
report_tns -digits 1
sta::redirect_file_end
puts [exec cat $build/reports/5_1_grt_pre_repair.txt]

# Setup repair on global-route parasitics reroutes after every move, which took over ten minutes
# without a pass on 800 tap outputs. It runs after hold repair, on the few paths that hold
# buffers pushed over, and keeps those buffers. Every global route names its congestion report:
# without a name, the incremental start wrote one named in random bytes into the working folder.
global_route -start_incremental -congestion_report_file $build/reports/5_1_congestion_repair_start.rpt

# Routed parasitics left the scan enable and some clock-gate enable nets over the 320 ps slew
# limit at sign-off, so the slew is repaired here with a margin and with the test inputs' case
# lifted, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The divided clock's data pins sit out of this pass, as in the ECO stage: with both corners loaded
# they read false hold misses of some 200 ps at the fast corner, and the repair stopped on them.
if {[info exists divided_clock]} {
    set divided_pins [all_registers -data_pins -clock $divided_clock]
    set_false_path -hold -to $divided_pins
}
# A west register that an input port feeds sits out as well: its window cannot be closed within
# the margin, and the repair then stops for every endpoint (run t14, global route).
set port_registers {}
foreach pattern [expr {[info exists west_registers] ? $west_registers : {}}] {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
        set pin [get_pins [$inst getName]/D]
        foreach start [get_fanin -to $pin -startpoints_only] {
            if {[string first / [get_full_name $start]] < 0} {
                lappend port_registers $pin
                break
            }
        }
    }
}
if {[llength $port_registers]} {
    set_false_path -hold -to $port_registers
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {[info exists divided_clock]} {
    unset_path_exceptions -hold -to $divided_pins
}
if {[llength $port_registers]} {
    unset_path_exceptions -hold -to $port_registers
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -setup -skip_buffer_removal -repair_tns 100 \
    -setup_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : 0.0}]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# A level may repair setup once more (grt_setup_rounds), since the nets that repair touched are
# timed on placement estimates until they are routed again: at the top, a round that ended at
# +0.5 ps read -151.6 ps once those nets were routed.
set rounds [expr {[info exists grt_setup_rounds] ? $grt_setup_rounds : 1}]
for {set round 2} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    puts "grt: setup repair round $round"
    report_worst_slack -max -digits 1
    global_route -start_incremental -congestion_report_file $build/reports/5_1_congestion_repair_start.rpt
    repair_timing -setup -skip_buffer_removal -repair_tns 100 \
        -setup_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : 0.0}]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set summary $build/reports/5_1_grt_summary.txt
sta::redirect_file_begin $summary
foreach corner $repair_corners {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1 -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
puts "cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
sta::redirect_file_end
puts [exec cat $summary]
sta::redirect_file_begin $build/reports/5_1_grt.rpt
report_checks -scenes SS -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
report_checks -scenes FF -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

write_db $build/5_1_grt.odb
