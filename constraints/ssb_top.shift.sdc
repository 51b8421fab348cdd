# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set register_clock clk

# MODE
# Sign-off holds test mode and shift. The flow's own sessions leave both free, because OpenSTA
# passes no edge through an ICG whose SE is held at 1 and would leave the gated flops untimed,
# and because the shift paths need hold repair. Free test_mode still passes clk through the
# bypass mux to the register domain.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Test mode clocks the register domain from clk and opens the pipes' clock gates. The top's
    # gates (the reorder buffer's return gate and the distributor's slot gates) open on scan_en.
    set_case_analysis 1 [get_ports test_mode]
    # Shift: every flop takes SI.
    set_case_analysis 1 [get_ports scan_en]
}

source constraints/ssb_top.ports.sdc

# SCAN INTERFACE
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 800 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
