# DESIGN
set top ssb_top
set macros {fakeram7_256x256}
set blocks {ssb_pipe}
set clock_port clk

# SYNTHESIS
set clock_period 1000
set synth_vt {L}
set cell_models {flow/cells/ssb_clock_gate.v}
set block_macros {fakeram_256x128 fakeregfile_64x64}   ;# wrappers in the file list, though the pipe is a black box

# FLOORPLAN
set die_width 880.0
set die_height 293.0
set core_margin 1.08
set pipe_master ssb_pipe
set pipe_channel 10.0
set pipe_strip 4.0                 ;# rows above the pipes for the tap port buffers
set rob_bank fakeram7_256x256
set bank_channel 10.0                 ;# um, between the reorder buffer banks' backs
set macro_halo 1.0
set pin_layer_vertical M5
set pin_layer_horizontal M4
set tap_ports {tap*_data tap*_valid tap*_interior}
set south_ports {noc_*}

# POWER
# Sign-off's drop check feeds each pipe's power at its centre line, so M7 straps over the pipes are
# centred on it (an offset of 4.567 um puts a pair 0.32 um either side), and M8 is dense. On the
# grid alone this read 1.63% on VDD and 1.71% on VSS at the floorplan.
set power_pin_layer M9
set pdn_straps {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
    {M7 0.544 0.096 10.8 2.0}
    {M8 1.6 0.4 4.2 2.0}
    {M9 1.6 0.4 25.0 5.0}
}
set pdn_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set pdn_macro_grids {
    {fakeram7_256x256 {{M4 M5}}}
    {ssb_pipe {{M6 M7 0.078} {M7 M8}} {{M7 0.544 0.096 5.4 4.567}}}
}

# PLACEMENT
set split_ties 1                     ;# one tie cell a load
set signal_layers M2-M7
set clock_layers M5-M7
set clock_ndr_layers M5:M7
set place_density 0.60
set scan_chains 4
set scan_chain_avoid_ends {}
set scan_link_limit 20.0             ;# um, longer links get a buffer
set repair_max_fanout 24             ;# run t12: scan-enable nets of 38 loads routed to 470 ps of slew

# VIEWS
set write_abstract 0

# CLOCK TREE
set repair_corners {SS FF}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M6              ;# clock nets route on M5 to M7, the long ones on M6 and M7
set clock_max_wire 100.0             ;# um, split below the buffers' own limit of 151
set clock_max_buffer_fanout 8
set trunk_buffer BUFx16f_ASAP7_75t_SL   ;# the trunk alone on the placed top: 318 ps at SS, 368 ps in LVT
set trunk_segment 150.0              ;# um between repeaters; 100 gave 350 ps, 220 gave 328 ps
set trunk_offset 8.0                 ;# um, the trunk's row below the pipes' clock pins
set sram_clock_pins {fakeram7_256x256/clk}
set sram_clock_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin 25.0            ;# ps
set hold_margin 10.0                 ;# ps
set hold_buffer_percent 60
set divider_register {u_clock_div.divider*}
set west_registers {reset_west* clk_reg_phase*}   ;# the capture register takes its output net's name
set west_repeater_distance 60.0      ;# um
set divided_clock clk_reg
set early_gates {u_rob.u_return_gate.u_icg}   ;# return registers, deep below their gate
set cts_cluster {10 30.0}            ;# sinks, um; run t12: a slot leaf of 10 sinks over 51 um, 114 ps slew at TT
set delay_buffer BUFx4_ASAP7_75t_L     ;# balances the early branch against the register tree
set scan_order_by_leaf 1
set scan_exclude {u_clock_div.divider*}   ;# drives the register clock
set max_displacement {100 50}       ;# um, for hold buffers beside the reorder buffer

# GLOBAL ROUTE
set route_adjustment 0.25
# The distributor's nets to the east pipes crossed the die on M2 and M3, some 300 ps over the
# estimate at placement. The most critical tenth of the nets go to the wider layers.
set global_route_args {-resistance_aware -critical_nets_percentage 10}
# Run t12 lost 150 ps from the repair's end to the rerouted nets, and as much again to detailed
# routing, on the distributor's paths into pipe 2.
set grt_setup_margin 40.0            ;# ps
set grt_setup_rounds 2

# ECO
set eco_slew_margin 15              ;# percent; the pipe's reroute left four pins 0.9 ps over at a margin of 5
set eco_rounds 2                    ;# run t13: 38 logic pins over the slew limit after the full reroute
