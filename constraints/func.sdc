# Functional mode

# Clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Test controls
# Hold scan_en and test_mode low: in functional operation the chains are
# closed and the reset synchronizers drive the resets. The layout flow reads
# constraints/flow.sdc, which leaves scan_en free so that repair also sees the
# shift paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
