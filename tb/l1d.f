+define+FUNCTIONAL
+define+UNIT_DELAY=
-y rtl
-y tb/models
+libext+.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/l1d_tb_pkg.sv
tb/eq_source.sv
tb/tdi_partner.sv
tb/fec_partner.sv
tb/dmp_partner.sv
tb/ring_master.sv
tb/l1d_tb.sv
