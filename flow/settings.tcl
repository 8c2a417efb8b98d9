# Flow settings

# Paths
set build [expr {[info exists env(BUILD)] ? $env(BUILD) : "build/amf"}]
set kit $env(PDK_ROOT)/sky130A
set cell_lib sky130_fd_sc_hd
set fifo_macro sky130_sram_2kbyte_1rw1r_32x512_8
set tech_lef $kit/libs.ref/$cell_lib/techlef/${cell_lib}__nom.tlef
set cell_lef $build/views/$cell_lib.lef
set macro_lef $build/views/$fifo_macro.lef
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set tracks_file $kit/libs.tech/openlane/$cell_lib/tracks.info
set rc_platform $env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Checkpoints
set netlist $build/synth.v
foreach stage {floorplan pins grid taps scan global placed} {
  set checkpoint($stage) $build/$stage.odb
}

# Corners, with the kit's extraction rules for their wires
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set rc_rules(ss_100C_1v60) max
set rc_rules(tt_025C_1v80) nom
set rc_rules(ff_n40C_1v95) min
set slow_corner ss_100C_1v60
set sdc constraints/flow.sdc

# Floorplan
set utilization 0.40
set utilization_ceiling 0.48
set aspect 3.0
set core_margin 10.0
set north_band 60.0
set channel 60.0
set south_share 0.04
set tap_master ${cell_lib}__tapvpwrvgnd_1
set site_name unithd
set macro_halo 2.0
set tap_distance 14.0

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set axi_center_share 0.60

# Power grid
set rail_width 0.48
set met4_width 1.6
set met4_per_macro 8
set met5_width 3.2
set met5_pitch 54.4
set bar_strap_width 6.0
set supply_pin_length 2.0

# Scan
set scan_chains 16
set ring_chain 15

# Placement
set place_density 0.60

# Cells whose npc layer breaks npc.2 beside some neighbours, kept a site
# apart at every legalization and flanked by plain fill
set padded_cells [list ${cell_lib}__conb_1 ${cell_lib}__and2_0]
set signal_layers met1-met5
set clock_layers met3-met5
