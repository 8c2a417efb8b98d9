# Scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Test controls
# Hold scan_en and test_mode high: the chains shift, the clock gates are open
# and the reset pins reach the registers past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets
# Hold both resets inactive while the chains shift. With test_mode high the
# reset pins reach every register's reset directly, and an asserted reset
# would clear the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join [file dirname [info script]] common.sdc]
