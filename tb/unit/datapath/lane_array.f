rtl/gmm_pkg.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/gmm_clock_gate.sv
rtl/gmm_compressor_4to2.sv
rtl/gmm_lane.sv
rtl/gmm_lane_column.sv
rtl/gmm_lane_array.sv
tb/unit/datapath/datapath_model.sv
tb/unit/datapath/tb_lane_array.sv
