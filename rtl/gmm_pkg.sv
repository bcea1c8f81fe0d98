package gmm_pkg;

  localparam int FRAMES_PER_FETCH = 4;
  localparam int CHUNKS = 5;
  localparam int LANES = 8;
  localparam int MAX_GAUSSIANS = 102;
  localparam int MAX_MIXTURES = 32;
  localparam int TABLE_ENTRIES = 32;
  localparam int SCORE_WIDTH = 16;
  localparam int DISTANCE_WIDTH = 30;

  localparam logic [3:0] PACKET_LAYOUT = 4'd1;
  localparam logic [3:0] PACKET_SCALING = 4'd2;
  localparam logic [3:0] PACKET_TABLE = 4'd3;
  localparam logic [3:0] PACKET_SET = 4'd4;

endpackage
