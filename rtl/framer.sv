module framer #(
  parameter int TAPS = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              fifo_valid,
  input  logic [63:0]       fifo_data,
  input  logic              fifo_last,
  output logic              fifo_pop,
  input  logic              fifo_flush,

  input  logic [1:0]        cfg_mod,
  input  logic              cfg_pilots,
  input  logic              cfg_bypass,

  input  logic              copy_pending,
  output logic              copy_go,

  output logic              chip_valid,
  output logic              chip_first,
  output logic              chip_block,
  output logic [1:0]        chip_phase,
  output logic              chip_bypass,
  output logic signed [2:0] chip0_i,
  output logic signed [2:0] chip0_q,
  output logic signed [2:0] chip1_i,
  output logic signed [2:0] chip1_q,
  output logic              underrun_set
);

  // golay a64 with chip 0 in bit 63, 1 stands for -1
  localparam logic [63:0] UNIQUE_WORD = 64'b0001001000011101000100101110001000010010000111011110110100011101;

  // a copy holds the lanes for 64 cycles, copy_pending falls 69 cycles after the decision
  localparam logic [6:0] COPY_HOLD = 7'd69;
  localparam logic [6:0] COPY_RELEASE = 7'd6;

  logic        running;
  logic        opening;
  logic [1:0]  phase;
  logic [8:0]  index;
  logic        flushing;
  logic [3:0]  flush_count;
  logic        live;
  logic [63:0] word;
  logic [6:0]  bits_left;
  logic        word_last;
  logic        flushed;
  logic        discard;
  logic [6:0]  hold_count;
  logic [1:0]  modulation;
  logic        pilots;
  logic        bypass;

  logic              next_live;
  logic              next_flushing;
  logic [3:0]        next_flush_count;
  logic [8:0]        next_index;
  logic [63:0]       next_word;
  logic [6:0]        next_bits_left;
  logic              next_word_last;
  logic              data_pop;
  logic              cut;
  logic              block_seen;
  logic signed [2:0] slot_i [2];
  logic signed [2:0] slot_q [2];
  logic              last_cycle;
  logic              discard_pop;
  logic              discard_next;
  logic              decide;
  logic              copy_now;
  logic              start_now;

  function automatic logic [5:0] rotated(input logic negative, input logic [1:0] turn);
    logic signed [2:0] value;
    logic signed [2:0] opposite;

    value = negative ? -3'sd3 : 3'sd3;
    opposite = negative ? 3'sd3 : -3'sd3;
    case (turn)
      2'd0: rotated = {3'sd0, value};
      2'd1: rotated = {value, 3'sd0};
      2'd2: rotated = {3'sd0, opposite};
      default: rotated = {opposite, 3'sd0};
    endcase
  endfunction

  function automatic logic signed [2:0] qam_level(input logic first, input logic second);
    case ({first, second})
      2'b00: qam_level = -3'sd3;
      2'b01: qam_level = -3'sd1;
      2'b11: qam_level = 3'sd1;
      default: qam_level = 3'sd3;
    endcase
  endfunction

  // chip mapping, two chip slots in order
  always_comb begin
    logic [6:0]  width;
    logic [5:0]  pair;
    logic [3:0]  bits;
    logic        slot_used;

    next_index = index;
    next_flushing = flushing;
    next_flush_count = flush_count;
    next_live = live;
    next_word = word;
    next_bits_left = bits_left;
    next_word_last = word_last;
    data_pop = 1'b0;
    cut = 1'b0;
    block_seen = 1'b0;

    case (modulation)
      2'd0: width = 7'd1;
      2'd1: width = 7'd2;
      default: width = 7'd4;
    endcase

    for (int slot = 0; slot < 2; slot++) begin
      slot_i[slot] = 3'sd0;
      slot_q[slot] = 3'sd0;
      pair = 6'd0;
      bits = 4'd0;
      slot_used = (slot == 0) || (phase != 2'd2);

      if (slot_used && next_flushing) begin
        if (next_flush_count != 4'(TAPS)) begin
          next_flush_count = next_flush_count + 4'd1;
        end
      end else if (slot_used) begin
        if (next_index == 9'd0) begin
          block_seen = 1'b1;
        end

        if (next_index < 9'd64) begin
          pair = rotated(UNIQUE_WORD[6'd63 - next_index[5:0]], next_index[1:0]);
          slot_q[slot] = pair[5:3];
          slot_i[slot] = pair[2:0];
        end else if (pilots && next_index[5:3] == 3'b111) begin
          pair = rotated(UNIQUE_WORD[6'd63 - {3'b000, next_index[2:0]}], next_index[1:0]);
          slot_q[slot] = pair[5:3];
          slot_i[slot] = pair[2:0];
        end else if (next_live) begin
          // a chip never straddles two words, so an empty word register means a new word
          if (next_bits_left == 7'd0) begin
            if (fifo_valid && !fifo_flush && !flushed) begin
              data_pop = 1'b1;
              next_word = fifo_data;
              next_bits_left = 7'd64;
              next_word_last = fifo_last;
            end else begin
              next_live = 1'b0;
              cut = 1'b1;
            end
          end

          if (next_live) begin
            bits = next_word[3:0];
            case (modulation)
              2'd0: begin
                pair = rotated(bits[0], next_index[1:0]);
                slot_q[slot] = pair[5:3];
                slot_i[slot] = pair[2:0];
              end
              2'd1: begin
                slot_i[slot] = bits[0] ? -3'sd2 : 3'sd2;
                slot_q[slot] = bits[1] ? -3'sd2 : 3'sd2;
              end
              default: begin
                slot_i[slot] = qam_level(bits[0], bits[1]);
                slot_q[slot] = qam_level(bits[2], bits[3]);
              end
            endcase
            next_word = next_word >> width;
            next_bits_left = next_bits_left - width;
            if (next_bits_left == 7'd0 && next_word_last) begin
              next_live = 1'b0;
            end
          end
        end

        if (next_index == 9'd511) begin
          next_index = 9'd0;
          if (!next_live) begin
            next_flushing = 1'b1;
          end
        end else begin
          next_index = next_index + 9'd1;
        end
      end
    end
  end

  // the last cycle always carries one chip, and at least T flush chips precede its end
  assign last_cycle = running && flushing && phase == 2'd2 && flush_count >= 4'(TAPS - 1);

  // words of a cut frame are dropped through the one marked last
  assign discard_pop = discard && fifo_valid && !fifo_flush;
  assign discard_next = discard && !fifo_flush && !(discard_pop && fifo_last);

  assign decide = !running || last_cycle;
  assign copy_now = decide && copy_pending && hold_count == 7'd0;
  assign start_now = decide && !copy_now && fifo_valid && !fifo_flush && !discard_next && hold_count <= COPY_RELEASE;

  assign fifo_pop = (running && data_pop) || discard_pop;

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      discard <= 1'b0;
      flushed <= 1'b0;
      hold_count <= 7'd0;
      copy_go <= 1'b0;
      underrun_set <= 1'b0;
    end else begin
      copy_go <= copy_now;
      underrun_set <= running && cut;

      if (copy_now) begin
        hold_count <= COPY_HOLD;
      end else if (hold_count != 7'd0) begin
        hold_count <= hold_count - 7'd1;
      end

      if (fifo_flush) begin
        discard <= 1'b0;
      end else if (running && cut && !flushed) begin
        discard <= 1'b1;
      end else if (discard_pop && fifo_last) begin
        discard <= 1'b0;
      end

      if (decide) begin
        running <= start_now;
        flushed <= 1'b0;
      end else if (fifo_flush) begin
        flushed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    opening <= decide;
    if (decide) begin
      phase <= 2'd0;
      index <= 9'd0;
      flushing <= 1'b0;
      flush_count <= 4'd0;
      live <= 1'b1;
      bits_left <= 7'd0;
      word_last <= 1'b0;
      modulation <= cfg_mod;
      pilots <= cfg_pilots;
      bypass <= cfg_bypass;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      index <= next_index;
      flushing <= next_flushing;
      flush_count <= next_flush_count;
      live <= next_live;
      word <= next_word;
      bits_left <= next_bits_left;
      word_last <= next_word_last;
    end
  end

  // chips toward the resampler
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    chip_first <= running && opening;
    chip_block <= running && block_seen;
    chip_phase <= phase;
    chip_bypass <= bypass;
    chip0_i <= slot_i[0];
    chip0_q <= slot_q[0];
    chip1_i <= slot_i[1];
    chip1_q <= slot_q[1];
  end

endmodule
