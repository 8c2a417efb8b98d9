# Functional mode

# Clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Test controls
# Hold test_mode low, because in functional operation the reset synchronizers
# drive the resets. scan_en stays free, so that the shift paths are timed for
# hold in this mode too.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
