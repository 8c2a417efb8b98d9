place-1: first placement at 12.0 ns
===================================

The synthesized netlist (16 entries at the time) was placed through the flow's stages: floorplan, pins, power grid, taps, scan swap and stitching, global and detailed placement with repair (commit 5567b5b). Timing is at ss_100C_1v60 with ideal clocks, 0.36 ns uncertainty and 5% derates.

================= ============================
Item              Result
================= ============================
Die               4,827.7 x 1,610.2 um (3:1)
Utilization       41.9%
Setup WNS / TNS   0 / 0 ns
Worst path slack  +0.96 ns in the clk group
Overflow          none; 11% of tracks used
================= ============================

The worst paths were 32-bit row arithmetic chains in the readers' request logic and the FIFO control, each 28 to 35 cells, arriving at 9.5 to 9.9 ns::

    u_meas.u_request.next_row -> lap_row[23]          +1.08 ns
    u_*.u_request.u_slot.low_bits -> rows_to_end[23]  +1.15 ns
    u_fifo_ctrl.rd_hold -> fill[9]                    +1.22 ns

Two floorplan choices came out of this run. Soft blockages over the macro channels left the channels' own registers no room, so each channel is an exclusive region that holds only the registers facing that macro's ports. The placer pulled the 256 read-data capture flops to the south end of the channels, where the macros' 0.028 pF limit on ``dout1`` failed, so those flops are now fixed beside their pins.

The reset was distributed by a 30-buffer chain arriving at 11.7 ns against the 12 ns bound, which the clock tree stage had to replace with a tree (see signoff-1).
