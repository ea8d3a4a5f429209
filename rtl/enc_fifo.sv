module enc_fifo (
  input  logic        enc_clk,
  input  logic        enc_rst,
  input  logic [63:0] enc_tdata,
  input  logic        enc_tvalid,
  input  logic        enc_tlast,
  output logic        enc_tready,

  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic        fifo_last,
  input  logic        fifo_pop,
  output logic        fifo_flush
);

  localparam int DEPTH = 16;

  logic enc_stop;
  logic enc_clear;
  logic core_stop;
  logic core_clear;

  hd_xreset u_xreset (
    .clk_a   (enc_clk),
    .rst_a   (enc_rst),
    .clk_b   (clk),
    .rst_b   (rst),
    .stop_a  (enc_stop),
    .clear_a (enc_clear),
    .stop_b  (core_stop),
    .clear_b (core_clear)
  );

  logic [4:0] write_gray;
  logic [4:0] read_gray;

  // enc side pointers
  logic [4:0] write_bin;
  logic [4:0] read_gray_enc;
  logic       full;
  logic       in_frame;
  logic       dropping;
  logic       accept;
  logic       store;
  logic [4:0] write_bin_next;

  hd_sync #(.WIDTH(5)) u_sync_read (
    .clk (enc_clk),
    .rst (enc_clear),
    .d   (read_gray),
    .q   (read_gray_enc)
  );

  assign full = write_gray == {~read_gray_enc[4:3], read_gray_enc[2:0]};
  assign enc_tready = !enc_stop && (dropping || !full);
  assign accept = enc_tvalid && enc_tready;
  assign store = accept && !dropping;
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge enc_clk) begin
    if (enc_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (store) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // frame tracking, kept across a core reset
  always_ff @(posedge enc_clk) begin
    if (enc_rst) begin
      in_frame <= 1'b0;
    end else if (accept) begin
      in_frame <= !enc_tlast;
    end
  end

  // drop the rest of a frame cut by a core reset
  always_ff @(posedge enc_clk) begin
    if (enc_rst) begin
      dropping <= 1'b0;
    end else if (enc_clear && in_frame) begin
      dropping <= 1'b1;
    end else if (accept && enc_tlast) begin
      dropping <= 1'b0;
    end
  end

  // entries
  wire [DEPTH-1:0][64:0] entry;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;

    hd_icg u_icg (
      .clk     (enc_clk),
      .enable  (store && write_bin[3:0] == 4'(slot)),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    logic [64:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {enc_tlast, enc_tdata};
    end

    assign entry[slot] = word;
  end

  // core side pointers
  logic [4:0] read_bin;
  logic [DEPTH-1:0] read_select;
  logic [4:0] write_gray_core;
  logic       take;
  logic [4:0] read_bin_next;

  hd_sync #(.WIDTH(5)) u_sync_write (
    .clk (clk),
    .rst (core_clear),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign fifo_valid = !core_stop && read_gray != write_gray_core;
  assign take = fifo_valid && fifo_pop;
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      read_bin <= '0;
      read_gray <= '0;
      read_select <= DEPTH'(1);
    end else if (take) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // one-hot read select keeps the output mux to an and-or tree
  logic [64:0] read_word;

  always_comb begin
    read_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_word = read_word | ({65{read_select[i]}} & entry[i]);
    end
  end

  assign {fifo_last, fifo_data} = read_word;
  assign fifo_flush = core_stop;

endmodule
