module pa_model (
  input  logic        core_clk,
  input  logic        obs_clk,
  input  logic [39:0] dac_i,
  input  logic [39:0] dac_q,
  output logic [31:0] obs_i,
  output logic [31:0] obs_q
);

  localparam int DEPTH = 8192;
  localparam int LOG_DEPTH = 16384;

  int gain [0:47];
  int cos_value = 256;
  int sin_value = 0;
  int delay = 22;

  logic [15:0] stream [0:DEPTH-1];
  logic [63:0] log_word [0:LOG_DEPTH-1];
  longint core_count = 0;
  longint obs_count = 0;

  initial begin
    for (int i = 0; i < 48; i++) begin
      gain[i] = 256;
    end
    for (int i = 0; i < DEPTH; i++) begin
      stream[i] = '0;
    end
    obs_i = '0;
    obs_q = '0;
  end

  function automatic int saturate8(input longint value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return int'(value);
  endfunction

  function automatic logic [15:0] amplify(input logic [9:0] sample_i, input logic [9:0] sample_q);
    longint di;
    longint dq;
    longint larger;
    longint smaller;
    longint g;
    longint zi;
    longint zq;

    di = longint'($signed(sample_i));
    dq = longint'($signed(sample_q));
    larger = (di < 0 ? -di : di);
    smaller = (dq < 0 ? -dq : dq);
    if (smaller > larger) begin
      larger = smaller;
      smaller = (di < 0 ? -di : di);
    end
    g = gain[(((larger + (smaller >>> 1)) >>> 4) > 47) ? 47 : int'((larger + (smaller >>> 1)) >>> 4)];
    zi = (g * (cos_value * di - sin_value * dq) + (longint'(1) << 17)) >>> 18;
    zq = (g * (sin_value * di + cos_value * dq) + (longint'(1) << 17)) >>> 18;
    return {8'(saturate8(zq)), 8'(saturate8(zi))};
  endfunction

  // dac samples enter in order, four per core cycle
  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      stream[(4 * core_count + lane) % DEPTH] = amplify(dac_i[10*lane +: 10], dac_q[10*lane +: 10]);
    end
    core_count++;
  end

  // what the design samples on each obs edge, kept for locating the capture window
  always @(posedge obs_clk) begin
    log_word[obs_count % LOG_DEPTH] = {obs_q[31:24], obs_i[31:24], obs_q[23:16], obs_i[23:16],
                                       obs_q[15:8], obs_i[15:8], obs_q[7:0], obs_i[7:0]};
    obs_count++;
  end

  always @(negedge obs_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      longint index;
      index = 4 * core_count + lane - delay;
      if (index < 0) begin
        obs_i[8*lane +: 8] <= 8'h00;
        obs_q[8*lane +: 8] <= 8'h00;
      end else begin
        obs_i[8*lane +: 8] <= stream[index % DEPTH][7:0];
        obs_q[8*lane +: 8] <= stream[index % DEPTH][15:8];
      end
    end
  end

endmodule
