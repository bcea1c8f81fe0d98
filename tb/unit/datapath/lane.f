rtl/gmm_compressor_4to2.sv
rtl/gmm_lane.sv
tb/unit/datapath/tb_lane.sv
