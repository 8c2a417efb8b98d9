# Synthesis of amf

# Netlist, stages folder, table size and RTL files
lassign $argv netlist stages seg_entries
set sources [lrange $argv 3 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref
set fifo_macro sky130_sram_2kbyte_1rw1r_32x512_8

# Libraries, the macro's last because the first sets the units
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/${fifo_macro}_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/$fifo_macro.lef
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# Bar probe and power-domain cells, and the scan and enable flip-flops, which
# the scan stage of the layout puts in itself.
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Keep every register of the RTL under its own name and polarity, so that
# sign-off's register checks can follow them before the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top amf -parameter SEG_ENTRIES=$seg_entries {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build
synthesize -stages $stages
report_results
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist $netlist
