# Revision byte of the ID register from 0x01 to 0x02, through the spares of
# clusters 063 and 058 of the base revision, beside the ring node. When the node
# returns byte 2 of a read of address 0x00, bit 1 takes what bit 0 would
# have taken, and bit 0 is cleared. Names are those of the base layout.
# Columns: instance, pin, net that it moves to (made if new).

# Select: the read data byte is being returned, for address 0x00
spare_063_nand2_0 A net12429
spare_063_nand2_0 B _002186_
spare_063_nand2_0 Y id_revision_select_n

# Old bit 0, buffered beside its driver for the 90 um to the cluster, since
# the driver's buf_1 alone gives 0.52 ns of slew at ss there
spare_058_buf_0 A net15315
spare_058_buf_0 X id_revision_bit_0

# Bit 1: the old bit 0 under the select, else the old bit 1
spare_063_mux2_0 A0 id_revision_bit_0
spare_063_mux2_0 A1 net15316
spare_063_mux2_0 S id_revision_select_n
spare_063_mux2_0 X id_revision_data_1

# Bit 0: low under the select, else the old bit 0
spare_063_mux2_1 A0 spare_063_low
spare_063_mux2_1 A1 id_revision_bit_0
spare_063_mux2_1 S id_revision_select_n
spare_063_mux2_1 X id_revision_data_0

# Output registers of the ring node
u_ring_node.out_data[0]$_DFF_PP0_ D id_revision_data_0
u_ring_node.out_data[1]$_DFF_PP0_ D id_revision_data_1
