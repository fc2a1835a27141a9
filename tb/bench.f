tb/smx_tb_arith.sv
tb/smx_tb_model.sv
tb/smx_tb_stimulus.sv
tb/smx_tb.sv
