tb/kvu_ref_pkg.sv
tb/kvu_axi_mem.sv
tb/kvu_tb.sv
