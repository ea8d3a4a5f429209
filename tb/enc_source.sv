module enc_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  output logic [63:0] data,
  output logic        valid,
  output logic        last
);

  logic [64:0] queue [0:4095];
  int head = 0;
  int tail = 0;
  int accepted = 0;
  bit hold = 0;
  bit taken = 0;

  initial begin
    data = '0;
    valid = 1'b0;
    last = 1'b0;
  end

  task automatic push(input logic [64:0] word);
    queue[tail % 4096] = word;
    tail++;
  endtask

  // drops whatever has not been handed over, as an encoder does in its own reset
  task automatic flush();
    head = tail;
  endtask

  function automatic int pending();
    return tail - head;
  endfunction

  always @(posedge clk) begin
    taken = valid && ready && rst_n;
    if (taken) begin
      head++;
      accepted++;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (valid && !taken && head < tail) begin
      valid <= 1'b1;
    end else if (head < tail && !hold) begin
      valid <= 1'b1;
      last <= queue[head % 4096][64];
      data <= queue[head % 4096][63:0];
    end else begin
      valid <= 1'b0;
    end
    taken = 1'b0;
  end

endmodule
