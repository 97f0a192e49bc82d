tb/vrf_model.sv
tb/dittany_vrf_tb.sv
