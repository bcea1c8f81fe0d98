rtl/gmm_pkg.sv
rtl/gmm_clock_gate.sv
rtl/gmm_reset_sync.sv
rtl/gmm_sync.sv
rtl/gmm_prm_framer.sv
rtl/gmm_prm_fifo.sv
rtl/gmm_prm_parser.sv
rtl/gmm_loader.sv
sim/ICGx1_ASAP7_75t_L.sv
tb/unit/control/tb_gmm_loader.sv
