# Settings of the spare cells and the metal-only change

# One cluster, laid into the rows in this order. The tie cell keeps a plain
# fill cell on each side, like every conb_1 of the layout.
set spare_cells {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 a21oi_2 o21ai_2 a22oi_2 {fill_1 conb_1 fill_1}
  nand3_2 mux2_2 mux2_2 xor2_1 xor2_1 buf_4 buf_8}

# Rows searched around a cluster site for fill and decap cells to replace
set spare_search 120.0

# Layers of the tie nets, below the clock trunk and the grid
set spare_layers met1-met2

# Layers that a metal-only change may use: pin access and the two lowest
# metals, so that met3 and above stay as released
set spare_change_layers met1-met2
