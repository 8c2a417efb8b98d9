# Functional mode for the layout flow

# Clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Test controls
# Hold test_mode low, because in functional operation the reset synchronizers
# drive the resets. scan_en stays free, so that repair sees the shift paths'
# hold as well as the functional paths. Sign-off's modes hold it by case
# analysis (constraints/func.sdc and constraints/shift.sdc).
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
