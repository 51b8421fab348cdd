set level $::env(LEVEL)
source flow/$level.cfg.tcl
set build build/$level
read_db $build/5_1_grt.odb
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "droute: $violations violations"

# ANTENNAS
# The kit has no diode cell, so the router's layer changes are the only repair. What is left
# is listed here and judged at sign-off.
check_antennas -verbose

# The database is written before extraction, which drops the router's patches.
write_db $build/5_2_route.odb

# CORNERS
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner $repair_corners {
    read_spef -corner $corner $build/5_2_route.spef
}
# Read again on the extracted parasitics, on which the port budgets pick their reference pins.
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# REPORTS
set summary $build/reports/5_2_route_summary.txt
sta::redirect_file_begin $summary
puts "violations $violations"
foreach corner $repair_corners {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1 -digits 1
    report_clock_skew -scenes $corner -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
sta::redirect_file_end
puts [exec cat $summary]

