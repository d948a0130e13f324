rtl/lgn_pkg.sv
-y rtl
+libext+.sv
tb/models/icg_cell.sv
tb/models/and_cell.sv
tb/tile_gate_check.sv
tb/tile_reset_check.sv
tb/longan_tb.sv
