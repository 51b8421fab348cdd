source flow/ssb_pipe.cfg.tcl
set build build/ssb_pipe_eco
read_db $build/6_fix.odb
source flow/kit.tcl

# CONSTRAINTS
# timing_view leaves clk without a driving cell, which write_timing_model would add to every arc.
set timing_view 1
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/ssb_pipe.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_fix.spef

# VIEW
# kit.tcl has loaded this session's corner alone, so no other corner's delays reach the view.
set view ${top}_$corner
write_timing_model -library_name $view -cell_name $top $build/$view.lib
source flow/input_slew.tcl
puts "eco_views: $build/$view.lib at $corner"
