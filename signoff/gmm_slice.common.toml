# the kit's model of the 256x64 ORs writes into the old word and that of the 64x256 is empty, so the project's own models stand
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the eight chains are stitched after global placement"

# Synthesis keeps bits 25 and 24 of each stored compressor carry, which the sign-off reader of the RTL
# drops as constant. The accumulators behind them are left to the random runs, and the equivalence check
# proves the whole netlist.
[[retimed]]
registers = ["u_lane_array.g_column[*].u_column.quad_carry"]
reason = "bits 25:24 of the stored carries cancel in every sum the column can reach, so the RTL reader folds them away while synthesis keeps their registers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clock-gate groups and domains of the scan chains, added at stitching"

[[allow]]
what = "unread_input"
names = [
  "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]",
  "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[32]", "req_data[33]",
  "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]",
  "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]", "req_data[49]", "req_data[50]", "req_data[51]",
  "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]",
]
reason = "bits 60 to 16 of a request beat are ignored by the interface"

# port budgets that the specification sets beyond the locked ones
[[timing.port]]
name = ["prm_ready"]
modes = ["func"]
output_ns = [0.0, 0.55]

# the resets' zero input delay only gives their paths a launch clock, and a maximum delay bounds them
[[timing.port]]
name = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset port is asserted at any time and reaches only its own domain's synchronizer and the other domain's copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_loader.u_fifo.read_gray", "u_loader.u_fifo.write_gray"]
reason = "Gray-coded pointers of the parameter FIFO, one bit changing per move"

[[crossing]]
scheme = "qualified"
from = ["u_loader.u_fifo.g_entry[*].entry"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"
