rtl/lgn_pkg.sv
-y rtl
+libext+.sv
tb/models/icg_cell.sv
tb/models/and_cell.sv
tb/longan_tb.sv
