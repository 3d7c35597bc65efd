# Spare-cell island mix, for the floorplan and the island check

# Two rows, the registers and then the gates with the island's own ties, each a list of cell name and master in order
# along the row
set island_rows {
  {dff_0 sg13g2_sdfrbpq_1 dff_1 sg13g2_sdfrbpq_1}
  {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 inv_0 sg13g2_inv_2
   inv_1 sg13g2_inv_2 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_2
   tielo sg13g2_tielo tiehi sg13g2_tiehi}
}
