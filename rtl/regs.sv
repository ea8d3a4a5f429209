module regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic [1:0]  cfg_mod,
  output logic        cfg_pilots,
  output logic        cfg_bypass,
  output logic [9:0]  obs_delay,
  output logic [15:0] norm_i,
  output logic [15:0] norm_q,
  output logic [4:0]  step_shift,
  output logic [7:0]  align_min,
  output logic        start,
  output logic        abort,
  output logic        copy_request,
  input  logic        run_busy,
  input  logic        copy_pending,
  input  logic        copy_finished,
  input  logic        outstanding,
  input  logic        result_valid,
  input  logic [2:0]  result,
  input  logic        align_update,
  input  logic [5:0]  align_lag,
  input  logic [7:0]  align_metric,
  input  logic        dirty_set,
  input  logic        underrun_set,
  input  logic [7:0]  tx_latency,
  input  logic        tx_latency_set,
  output logic        capture_read_a,
  output logic        capture_read_b,
  output logic        obs_read,
  output logic        master_read_0,
  output logic        master_read_1,
  output logic        master_write_0,
  output logic        master_write_1,
  output logic [6:0]  memory_address,
  output logic [27:0] master_write_data,
  input  logic [63:0] capture_data_a,
  input  logic [63:0] capture_data_b,
  input  logic [63:0] obs_data,
  input  logic [27:0] master_data_0,
  input  logic [27:0] master_data_1
);

  localparam logic [31:0] IDENTIFIER = 32'h48445044;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h001;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_OBS_DELAY = 12'h005;
  localparam logic [11:0] ADDRESS_NORM = 12'h006;
  localparam logic [11:0] ADDRESS_STEP = 12'h007;
  localparam logic [11:0] ADDRESS_ALIGN = 12'h008;
  localparam logic [11:0] ADDRESS_TX_LATENCY = 12'h009;

  logic        request;
  logic        request_we;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:1]  stage;

  logic [4:0]  control;
  logic [31:0] norm;
  logic [4:0]  shift;
  logic [7:0]  minimum;
  logic [5:0]  lag;
  logic [7:0]  metric;
  logic [7:0]  latency;
  logic        master_dirty;
  logic [2:0]  run_result;
  logic [2:0]  status_result;
  logic        sticky_underrun;
  logic        sticky_busy_access;
  logic        sticky_start_refused;
  logic        sticky_copy_refused;

  logic        hit_master_0;
  logic        hit_master_1;
  logic        hit_capture_a;
  logic        hit_capture_b;
  logic        hit_obs;
  logic        master_owned;
  logic        capture_owned;
  logic        refused;
  logic        refused_held;
  logic        write_now;
  logic        command_abort;
  logic        command_start;
  logic        command_copy;
  logic        start_pending;
  logic        copy_waiting;
  logic        copy_command;
  logic        start_refused;
  logic        copy_refused;
  logic        auto_copy;
  logic [31:0] status;
  logic [31:0] read_value;

  // request capture
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      stage <= '0;
      bus_ack <= 1'b0;
    end else begin
      request <= bus_req;
      stage <= {stage[1], request};
      bus_ack <= stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (bus_req) begin
      request_we <= bus_we;
      request_address <= bus_addr;
      request_data <= bus_wdata;
    end
  end

  // decode
  assign hit_master_0 = (request_address[11:6] == 6'b000100);
  assign hit_master_1 = (request_address[11:6] == 6'b000101);
  assign hit_capture_a = (request_address[11:8] == 4'h2);
  assign hit_capture_b = (request_address[11:8] == 4'h3);
  assign hit_obs = (request_address[11:8] == 4'h4);
  assign master_owned = run_busy || copy_pending;
  assign capture_owned = run_busy;
  assign refused = ((hit_master_0 || hit_master_1) && master_owned) || ((hit_capture_a || hit_capture_b || hit_obs) && capture_owned);
  assign write_now = request && request_we;

  always_ff @(posedge clk) begin
    if (request) begin
      refused_held <= refused;
    end
  end

  // macro window
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_read_a <= 1'b0;
      capture_read_b <= 1'b0;
      obs_read <= 1'b0;
      master_read_0 <= 1'b0;
      master_read_1 <= 1'b0;
      master_write_0 <= 1'b0;
      master_write_1 <= 1'b0;
    end else begin
      capture_read_a <= request && !request_we && hit_capture_a && !refused;
      capture_read_b <= request && !request_we && hit_capture_b && !refused;
      obs_read <= request && !request_we && hit_obs && !refused;
      master_read_0 <= request && !request_we && hit_master_0 && !refused;
      master_read_1 <= request && !request_we && hit_master_1 && !refused;
      master_write_0 <= write_now && hit_master_0 && !refused;
      master_write_1 <= write_now && hit_master_1 && !refused;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      memory_address <= (hit_master_0 || hit_master_1) ? {1'b0, request_address[5:0]} : request_address[7:1];
      master_write_data <= request_data[27:0];
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 5'b00001;
      obs_delay <= '0;
      norm <= 32'h00001000;
      shift <= 5'd12;
      minimum <= 8'h20;
    end else if (write_now) begin
      case (request_address)
        ADDRESS_CTRL: begin
          control[4:1] <= request_data[4:1];
          if (!run_busy) begin
            control[0] <= request_data[0];
          end
        end
        ADDRESS_OBS_DELAY: obs_delay <= request_data[9:0];
        ADDRESS_NORM: norm <= request_data;
        ADDRESS_STEP: begin
          shift <= request_data[4:0];
          minimum <= request_data[15:8];
        end
        default: ;
      endcase
    end
  end

  assign cfg_bypass = control[0];
  assign cfg_mod = control[2:1];
  assign cfg_pilots = control[3];
  assign auto_copy = control[4];
  assign norm_i = norm[15:0];
  assign norm_q = norm[31:16];
  assign step_shift = shift;
  assign align_min = minimum;

  // commands act in the order abort, start, copy
  always_ff @(posedge clk) begin
    if (rst) begin
      command_abort <= 1'b0;
      command_start <= 1'b0;
      command_copy <= 1'b0;
      start_pending <= 1'b0;
      copy_waiting <= 1'b0;
      copy_command <= 1'b0;
    end else begin
      command_abort <= write_now && (request_address == ADDRESS_COMMAND) && request_data[2];
      command_start <= write_now && (request_address == ADDRESS_COMMAND) && request_data[0];
      command_copy <= write_now && (request_address == ADDRESS_COMMAND) && request_data[1];
      start_pending <= command_start;
      copy_waiting <= command_copy;
      copy_command <= copy_waiting;
    end
  end

  assign abort = command_abort;
  assign start = start_pending && !(run_busy || copy_pending || master_dirty || cfg_bypass || outstanding);
  assign start_refused = start_pending && !start;
  assign copy_refused = copy_command && (run_busy || copy_pending);
  assign copy_request = (copy_command && !copy_refused) || (result_valid && (result == 3'd1) && auto_copy);

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      master_dirty <= 1'b0;
      run_result <= '0;
      lag <= '0;
      metric <= '0;
      latency <= '0;
      sticky_underrun <= 1'b0;
      sticky_busy_access <= 1'b0;
      sticky_start_refused <= 1'b0;
      sticky_copy_refused <= 1'b0;
    end else begin
      if (copy_finished) begin
        master_dirty <= 1'b0;
      end else if (dirty_set || ((master_write_0 || master_write_1))) begin
        master_dirty <= 1'b1;
      end

      if (start) begin
        run_result <= '0;
      end else if (result_valid) begin
        run_result <= result;
      end

      if (align_update) begin
        lag <= align_lag;
        metric <= align_metric;
      end

      if (tx_latency_set) begin
        latency <= tx_latency;
      end

      if (write_now && (request_address == ADDRESS_STATUS)) begin
        sticky_underrun <= (sticky_underrun && !request_data[8]) || underrun_set;
        sticky_busy_access <= (sticky_busy_access && !request_data[9]) || (request && refused);
        sticky_start_refused <= (sticky_start_refused && !request_data[10]) || start_refused;
        sticky_copy_refused <= (sticky_copy_refused && !request_data[11]) || copy_refused;
      end else begin
        sticky_underrun <= sticky_underrun || underrun_set;
        sticky_busy_access <= sticky_busy_access || (request && refused);
        sticky_start_refused <= sticky_start_refused || start_refused;
        sticky_copy_refused <= sticky_copy_refused || copy_refused;
      end
    end
  end

  // busy falls in the cycle that carries the result, so the result is passed on in that cycle too
  assign status_result = result_valid ? result : run_result;
  assign status = {20'd0, sticky_copy_refused, sticky_start_refused, sticky_busy_access, sticky_underrun, 1'b0, status_result, outstanding, master_dirty, copy_pending, run_busy};

  // read data, taken in the cycle in which the macro word is valid
  always_comb begin
    read_value = '0;
    if (hit_master_0) begin
      read_value = {4'd0, master_data_0};
    end else if (hit_master_1) begin
      read_value = {4'd0, master_data_1};
    end else if (hit_capture_a) begin
      read_value = request_address[0] ? capture_data_a[63:32] : capture_data_a[31:0];
    end else if (hit_capture_b) begin
      read_value = request_address[0] ? capture_data_b[63:32] : capture_data_b[31:0];
    end else if (hit_obs) begin
      read_value = request_address[0] ? obs_data[63:32] : obs_data[31:0];
    end else begin
      case (request_address)
        ADDRESS_ID: read_value = IDENTIFIER;
        ADDRESS_CTRL: read_value = {27'd0, control};
        ADDRESS_STATUS: read_value = status;
        ADDRESS_OBS_DELAY: read_value = {22'd0, obs_delay};
        ADDRESS_NORM: read_value = norm;
        ADDRESS_STEP: read_value = {16'd0, minimum, 3'd0, shift};
        ADDRESS_ALIGN: read_value = {16'd0, metric, 2'd0, lag};
        ADDRESS_TX_LATENCY: read_value = {24'd0, latency};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      bus_rdata <= (request_we || refused_held) ? 32'd0 : read_value;
    end
  end

endmodule
