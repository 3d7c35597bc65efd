# LEF abstract and netlist of the chip for integration

read_db $::env(VIEW_DB)
set_thread_count $::env(THREADS)

# Every layer is closed over the die, since the bond pads are reached by wire bond, not by routing
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Bond pads, corners, I/O fill and fill cells are layout alone. The antenna diodes stay, since the extraction
# names their pins and LVS counts them.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $::env(VIEW_NETLIST)
