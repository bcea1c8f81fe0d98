package datapath_model;

  function automatic int gaussian_score(
    input logic [4:0][127:0] param,
    input logic [4:0][63:0]  frame,
    input int                distance_shift
  );
    longint distance;
    int     constant;
    int     result;
    distance = 0;
    for (int c = 0; c < 5; c++) begin
      for (int j = 0; j < 8; j++) begin
        int x;
        int u;
        int p;
        int e;
        if (c == 4 && j == 7) begin
          continue;
        end
        x = int'(frame[c][8*j +: 8]);
        u = int'(param[c][16*j +: 8]);
        p = int'(param[c][16*j+8 +: 8]);
        e = (x > u) ? x - u : u - x;
        distance += longint'(e * e) * longint'(p);
      end
    end
    constant = int'($signed(param[4][127:112]));
    result = constant - int'(distance >> distance_shift);
    if (result < -32768) begin
      result = -32768;
    end
    if (result > 32767) begin
      result = 32767;
    end
    return result;
  endfunction

  function automatic int logadd_merge(
    input int                a,
    input int                b,
    input int                index_shift,
    input logic [31:0][15:0] table_entries
  );
    int h;
    int v;
    int w;
    int c;
    h = (a > b) ? a : b;
    v = (a > b) ? a - b : b - a;
    w = v >> index_shift;
    if (w >= 1024) begin
      c = 0;
    end else begin
      int i;
      int r;
      int t0;
      int t1;
      i = w >> 5;
      r = w & 31;
      t0 = int'(table_entries[i]);
      t1 = (i < 31) ? int'(table_entries[i+1]) : 0;
      c = t0 + (((t1 - t0) * r) >>> 5);
    end
    return (h + c > 32767) ? 32767 : h + c;
  endfunction

endpackage
