rtl/cell_clock_gate.sv
rtl/tile_entry.sv
rtl/tile_insert.sv
rtl/tile_select.sv
rtl/tile_extract.sv
rtl/tile_ring_node.sv
rtl/sched_tile.sv
