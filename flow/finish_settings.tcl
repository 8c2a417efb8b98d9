# Settings of the clock tree, routing and finishing stages

# Revision: base, or reduced with the south edge raised
set variant [expr {[info exists env(VARIANT)] ? $env(VARIANT) : "base"}]
set run $build/$variant
file mkdir $run
set placed_input [expr {$variant eq "base" ? $checkpoint(placed) : "$run/placed.odb"}]
foreach stage {trunk cts groute route eco final} {
  set checkpoint($stage) $run/$stage.odb
}
set fast_corner ff_n40C_1v95

# Clock trunk and branches: splits of the core down to the tap regions, the
# longer side first, so that 32 regions of about 600 by 400 um remain. The
# root drives the centre, and a buffer of its own drives each child of a
# branch point, so no wire needs a repeater. The root and the branch points
# are inverters, six on every path, which take 0.2 ns less than a buffer
# each at ss.
set tree_levels 5
set tree_buffer ${cell_lib}__clkbuf_16
set trunk_cell ${cell_lib}__clkinv_16
set tree_margin 8.0
set trunk_step 2000.0
set tree_span 1500.0
set tree_split_levels {0 1 2 3 4}
set tree_rule clock_trunk
set tree_layers met3:met5

# Clock gates whose registers spread wider than this get clones. Groups are
# halved down to two registers, because eight registers of one lane's
# south gate spread over 730 um needed an eight-level tree, and the tap's
# other registers were delayed to match it.
set clone_extent 400.0
set clone_least 2

# Register groups evened out on the extracted wires: their tolerance, the
# delay cells, and the most loads that clkbuf_4, clkbuf_8 and clkbuf_16 may
# drive where a leaf buffer is made smaller. The delay cells take at most
# the energy of clkbuf_4 at an edge, a quarter of clkbuf_16's.
set leaf_tolerance 0.040
set leaf_loads {6 12 64}
set leaf_delay_cells [lmap name {clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_2 clkdlybuf4s15_1
  clkdlybuf4s18_2 clkdlybuf4s18_1 clkdlybuf4s25_2 clkdlybuf4s25_1 dlygate4sd1_1 dlygate4sd2_1
  clkdlybuf4s50_2 clkdlybuf4s50_1 dlygate4sd3_1} {string cat ${cell_lib}__ $name}]

# Delay stage ahead of each tap, sized to even out the taps
set pad_cells [lmap name {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_2
  clkdlybuf4s15_1 clkdlybuf4s18_2 clkdlybuf4s18_1 clkdlybuf4s25_2 clkdlybuf4s25_1 dlygate4sd1_1
  dlygate4sd2_1 clkdlybuf4s50_2 clkdlybuf4s50_1 dlygate4sd3_1} {string cat ${cell_lib}__ $name}]
set pad_chain_cell ${cell_lib}__clkdlybuf4s15_2
set pad_reach_cell ${cell_lib}__clkdlybuf4s25_1
set pad_tolerance 0.030
set pad_room 8
set tap_spread_limit 0.300

# Limits of the clock report on extracted wires: the mean latency at ss,
# and the skew over all registers at ss and at ff, where release 1.0 gave
# 0.156 ns in the base and 0.187 ns in the reduced revision
set mean_limit(clk,ss_100C_1v60) 4.5
set spread_limit(clk,ss_100C_1v60) 0.300
set spread_limit(clk,ff_n40C_1v95) [expr {$variant eq "reduced" ? 0.187 : 0.156}]

# Leaf trees below the taps
set leaf_buffers [list ${cell_lib}__clkbuf_4 ${cell_lib}__clkbuf_8 ${cell_lib}__clkbuf_16]
set leaf_max_skew 0.150
set leaf_max_slew 0.150

# Longest wire in a tree behind a clock gate, and shorter ones for the trees
# whose estimated edges are still slower than the aim. Without a limit the
# roots of the larger gated trees drove 0.52 ns edges at ss into their leaf
# buffers.
set gated_tree_spans {250.0 180.0 120.0}
set gated_tree_slew 0.40
set clock_gate_cell ${cell_lib}__sdlclkp_4

# Buffer trees of scan_en and the resets
set fanout_tree_buffers [list ${cell_lib}__buf_12 ${cell_lib}__buf_16]
set fanout_tree_root [list ${cell_lib}__buf_16 ${cell_lib}__inv_16]
set fanout_tree_limit 16
set fanout_tree_branches 4
set fanout_tree_span 450.0
set fanout_tree_least 64

# Repair after the tree
set setup_margin 0.05
set hold_margin 0.10
set slew_margin 20
set cap_margin 10

# Global routing: capacity kept back on the lower layers
set layer_adjustments {met1 0.30 met2 0.15 met3 0.05 met4 0.05 met5 0.0}
set diode_cell ${cell_lib}__diode_2

# Finishing
set decap_cells [list ${cell_lib}__decap_12 ${cell_lib}__decap_8 ${cell_lib}__decap_6 \
  ${cell_lib}__decap_4 ${cell_lib}__decap_3]
set fill_cells [list ${cell_lib}__fill_2 ${cell_lib}__fill_1]
