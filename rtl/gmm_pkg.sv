package gmm_pkg;

  localparam int FRAMES_PER_FETCH = 4;

  localparam logic [3:0] PACKET_LAYOUT = 4'd1;
  localparam logic [3:0] PACKET_SCALING = 4'd2;
  localparam logic [3:0] PACKET_TABLE = 4'd3;
  localparam logic [3:0] PACKET_SET = 4'd4;

endpackage
