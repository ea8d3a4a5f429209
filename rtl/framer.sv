module framer #(
  parameter int TAPS = 6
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
  logic [8:0]  index_second;
  logic        flushing;
  logic [3:0]  flush_count;
  logic        live;
  logic [63:0] word;
  logic [6:0]  chips_left;
  logic        word_last;
  logic        flushed;
  logic        discard;
  logic [6:0]  hold_count;
  logic [1:0]  modulation;
  logic        pilots;
  logic        bypass;

  logic              pair;
  logic              data_first;
  logic              data_second;
  logic              available;
  logic              empty;
  logic              single;
  logic              double;
  logic              take_first;
  logic              need_first;
  logic              last_first;
  logic              cut_first;
  logic              live_second;
  logic              take_second;
  logic              need_second;
  logic              last_second;
  logic              cut_second;
  logic              live_after;
  logic              follows;
  logic              refill_second;
  logic              flush_second;
  logic              block_seen;
  logic              cut;
  logic [3:0]        bits_first;
  logic [3:0]        bits_second;
  logic [3:0]        fifo_following;
  logic [3:0]        word_following;
  logic [5:0]        value_first;
  logic [5:0]        value_second;
  logic signed [2:0] slot_i [2];
  logic signed [2:0] slot_q [2];
  logic [3:0]        shift;
  logic [63:0]       source;
  logic [6:0]        per_word;
  logic [6:0]        next_chips_left;
  logic [63:0]       next_word;
  logic              next_flushing;
  logic [3:0]        flush_added;
  logic [3:0]        next_flush_count;
  logic [8:0]        step;
  logic              last_cycle;
  logic              discard_pop;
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

  // q in bits 5 to 3, i in bits 2 to 0
  function automatic logic [5:0] mapped(input logic [1:0] kind, input logic [3:0] bits, input logic [1:0] turn);
    case (kind)
      2'd0: mapped = rotated(bits[0], turn);
      2'd1: mapped = {bits[1] ? -3'sd2 : 3'sd2, bits[0] ? -3'sd2 : 3'sd2};
      default: mapped = {qam_level(bits[2], bits[3]), qam_level(bits[0], bits[1])};
    endcase
  endfunction

  // unique word for chips 0 to 63, pilot word in the last eight chips of each later group
  function automatic logic [5:0] golay_chip(input logic [8:0] position);
    logic [5:0] bit_index;

    bit_index = (position[8:6] == 3'd0) ? position[5:0] : {3'd0, position[2:0]};
    golay_chip = rotated(UNIQUE_WORD[6'd63 - bit_index], position[1:0]);
  endfunction

  function automatic logic is_data(input logic [8:3] group, input logic with_pilots);
    is_data = group[8:6] != 3'd0 && !(with_pilots && group[5:3] == 3'b111);
  endfunction

  function automatic logic [3:0] following(input logic [1:0] kind, input logic [7:1] bits);
    case (kind)
      2'd0: following = bits[4:1];
      2'd1: following = bits[5:2];
      default: following = bits[7:4];
    endcase
  endfunction

  // slot decisions from registered state, the second slot only looks at the first one's flags
  assign pair = phase != 2'd2;
  assign data_first = is_data(index[8:3], pilots);
  assign data_second = is_data(index_second[8:3], pilots);
  assign available = fifo_valid && !fifo_flush && !flushed;
  assign empty = chips_left == 7'd0;
  assign single = chips_left == 7'd1;
  assign double = chips_left == 7'd2;

  assign take_first = live && data_first;
  assign need_first = take_first && empty;
  assign last_first = take_first && single && word_last;
  assign cut_first = need_first && !available;

  assign follows = live && !last_first && pair && data_second;
  assign refill_second = follows && (data_first ? single : empty);
  assign live_second = live && !cut_first && !last_first;
  assign take_second = live_second && pair && data_second;
  assign need_second = take_second && refill_second;
  assign last_second = take_second && word_last && (data_first ? double : single);
  assign cut_second = need_second && !available;
  assign live_after = live_second && !cut_second && !last_second;

  assign cut = cut_first || cut_second;
  assign fifo_pop = (running && available && (need_first || refill_second)) || discard_pop;

  // chip bits, from the word register or straight from the fifo on a refill
  assign fifo_following = following(modulation, fifo_data[7:1]);
  assign word_following = following(modulation, word[7:1]);
  assign bits_first = need_first ? fifo_data[3:0] : word[3:0];

  always_comb begin
    if (refill_second) begin
      bits_second = fifo_data[3:0];
    end else if (need_first) begin
      bits_second = fifo_following;
    end else if (take_first) begin
      bits_second = word_following;
    end else begin
      bits_second = word[3:0];
    end
  end

  assign value_first = mapped(modulation, bits_first, index[1:0]);
  assign value_second = mapped(modulation, bits_second, index_second[1:0]);

  // the first slot's chip is the last of its block and the frame has ended
  assign flush_second = flushing || (index == 9'd511 && !live_second);

  always_comb begin
    logic [5:0] chip;

    chip = 6'd0;
    if (flushing) begin
      chip = 6'd0;
    end else if (!data_first) begin
      chip = golay_chip(index);
    end else if (take_first && !cut_first) begin
      chip = value_first;
    end
    slot_q[0] = chip[5:3];
    slot_i[0] = chip[2:0];

    chip = 6'd0;
    if (!pair || flush_second) begin
      chip = 6'd0;
    end else if (!data_second) begin
      chip = golay_chip(index_second);
    end else if (take_second && !cut_second) begin
      chip = value_second;
    end
    slot_q[1] = chip[5:3];
    slot_i[1] = chip[2:0];
  end

  assign block_seen = !flushing && (index == 9'd0 || (pair && index_second == 9'd0 && live_second));

  // word register, selected without fifo_valid since a cut leaves it unused for the rest of the frame
  always_comb begin
    logic [1:0] advance;

    if (need_first) begin
      source = fifo_data;
      advance = follows ? 2'd2 : 2'd1;
    end else if (refill_second) begin
      source = fifo_data;
      advance = 2'd1;
    end else begin
      source = word;
      advance = 2'(take_first) + 2'(follows);
    end

    case (modulation)
      2'd0: shift = {advance == 2'd2, advance == 2'd1, 2'b00} >> 2;
      2'd1: shift = {advance == 2'd2, advance == 2'd1, 2'b00} >> 1;
      default: shift = {advance == 2'd2, advance == 2'd1, 2'b00};
    endcase

    next_word = source;
    if (shift[0]) begin
      next_word = source >> 1;
    end
    if (shift[1]) begin
      next_word = source >> 2;
    end
    if (shift[2]) begin
      next_word = source >> 4;
    end
    if (shift[3]) begin
      next_word = source >> 8;
    end
  end

  always_comb begin
    case (modulation)
      2'd0: per_word = 7'd64;
      2'd1: per_word = 7'd32;
      default: per_word = 7'd16;
    endcase

    if (need_first) begin
      next_chips_left = per_word - 7'd1 - 7'(follows);
    end else if (refill_second) begin
      next_chips_left = per_word - 7'd1;
    end else begin
      next_chips_left = chips_left - 7'(take_first) - 7'(follows);
    end
  end

  // flush chips after the block in which the frame ended
  assign step = pair ? 9'd2 : 9'd1;
  assign next_flushing = flushing || (index == 9'd511 && !live_second) || (pair && index_second == 9'd511 && !live_after);

  always_comb begin
    if (flushing) begin
      flush_added = pair ? 4'd2 : 4'd1;
    end else if (pair && index == 9'd511 && !live_second) begin
      flush_added = 4'd1;
    end else begin
      flush_added = 4'd0;
    end

    if (flush_count + flush_added >= 4'(TAPS)) begin
      next_flush_count = 4'(TAPS);
    end else begin
      next_flush_count = flush_count + flush_added;
    end
  end

  // the last cycle always carries one chip, and at least T flush chips precede its end
  assign last_cycle = running && flushing && phase == 2'd2 && flush_count >= 4'(TAPS - 1);

  // words of a cut frame are dropped through the one marked last, and the next frame waits for the word after it
  assign discard_pop = discard && fifo_valid && !fifo_flush;

  assign decide = !running || last_cycle;
  assign copy_now = decide && copy_pending && hold_count == 7'd0;
  assign start_now = decide && !copy_now && fifo_valid && !fifo_flush && !discard && hold_count <= COPY_RELEASE;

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
      index_second <= 9'd1;
      flushing <= 1'b0;
      flush_count <= 4'd0;
      live <= 1'b1;
      chips_left <= 7'd0;
      word_last <= 1'b0;
      modulation <= cfg_mod;
      pilots <= cfg_pilots;
      bypass <= cfg_bypass;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      index <= index + step;
      index_second <= index_second + step;
      flushing <= next_flushing;
      flush_count <= next_flush_count;
      live <= live_after;
      word <= next_word;
      chips_left <= next_chips_left;
      if (need_first || refill_second) begin
        word_last <= fifo_last;
      end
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
