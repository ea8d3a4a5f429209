module dac_monitor (
  input logic        clk,
  input logic        enable,
  input logic [39:0] dac_i,
  input logic [39:0] dac_q,
  input logic        dac_valid
);

  localparam int SAMPLES = 65536;
  localparam int RUNS = 4096;

  logic [79:0] samples [0:SAMPLES-1];
  int run_start [0:RUNS-1];
  int run_length [0:RUNS-1];
  longint run_rise [0:RUNS-1];
  int sample_count = 0;
  int runs = 0;
  bit in_run = 0;
  longint cycle = 0;
  longint last_activity = 0;
  int idle_errors = 0;

  always @(posedge clk) begin
    cycle++;
    if (enable) begin
      if (dac_valid) begin
        if (!in_run) begin
          run_start[runs % RUNS] = sample_count;
          run_length[runs % RUNS] = 0;
          run_rise[runs % RUNS] = cycle;
          in_run = 1;
        end
        samples[sample_count % SAMPLES] = {dac_q, dac_i};
        sample_count++;
        run_length[runs % RUNS]++;
        last_activity = cycle;
      end else begin
        if (in_run) begin
          runs++;
          in_run = 0;
        end

        // between frames the bus must be zero
        if (dac_i != '0 || dac_q != '0) begin
          idle_errors++;
          if (idle_errors <= 5) begin
            $display("[%0t] MISMATCH dac bus not zero while dac_valid is low: i %h q %h", $realtime, dac_i, dac_q);
          end
        end
      end
    end
  end

endmodule
