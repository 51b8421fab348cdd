set level $::env(LEVEL)
source flow/$level.cfg.tcl
set build build/$level
read_db $build/5_4_fix.odb
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set block [ord::get_db_block]

# FILL
# Plain fillers only. The kit's decap cells carry M1 shapes of their own, and filler placement
# does not see the routed M1 wires that they would meet. Both flavors are given, because each
# gap is filled in the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set fillers 0
set taps 0
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getType] {
        CORE_SPACER {incr fillers}
        CORE_WELLTAP {incr taps}
    }
}
puts "final: $fillers fillers, $taps taps"

# DATABASE, DEF AND NETLIST
# All three are written ahead of extraction, which drops the router's patches from the database.
# The netlist leaves out fill and taps. They have no function and no Liberty view, so simulation
# and timing of the netlist would stop at them, and LVS reads the GDS, not this netlist.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER*_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $build/6_final.v

# ABSTRACT
if {$write_abstract} {
    write_abstract_lef -bloat_occupied_layers $build/$top.lef
}

# CORNERS
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach child $blocks {
        read_liberty -corner $corner build/$child/${child}_$corner.lib
    }
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
# An unrouted database extracts nothing and writes no SPEF, so an old one is removed first.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
file delete -force $build/6_final.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
if {![file exists $build/6_final.spef]} {
    error "final: extraction wrote no SPEF, the database has no routing"
}

# One SPEF serves both corners. Each corner reads it, because a single read_spef leaves the
# fast corner on estimated wires.
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
# Read again on the extracted parasitics, on which the port budgets pick their reference pins.
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# REPORTS
set summary $build/reports/6_final_summary.txt
sta::redirect_file_begin $summary
report_parasitic_annotation
foreach corner $corners {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1 -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_latency -scenes $corner -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
puts "fillers $fillers, taps $taps"
sta::redirect_file_end
puts [exec cat $summary]
sta::redirect_file_begin $build/reports/6_final.rpt
report_checks -scenes SS -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
report_checks -scenes FF -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
