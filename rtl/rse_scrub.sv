// Patrol scrubber, one line of each subchannel per interval.
module rse_scrub (
  input  logic clk_host,
  input  logic rst_host,

  // settings
  input  logic enable,
  input  logic [23:0] interval,
  output logic [30:0] position,               // {rank, bank, row, col}

  // requests to the merge buffers
  output logic [1:0] scrub_req_valid,
  output logic [30:0] scrub_req_addr,
  input  logic [1:0] scrub_req_done
);

  logic [23:0] elapsed;
  logic due;
  logic fire;
  logic [1:0] outstanding;
  logic advance;

  // INTERVAL
  // Counting up and comparing lets a new interval take effect at once.
  assign due = elapsed >= interval;
  assign fire = enable & due & (outstanding == 2'b00);

  always_ff @(posedge clk_host) begin
    if (!enable || fire) begin
      elapsed <= 24'd1;
    end else if (!due) begin
      elapsed <= elapsed + 24'd1;
    end
  end

  // REQUEST AND ANSWERS
  // Each request stays up until its merge buffer answers, which it does once the line is
  // claimed or skipped. A line that the merge buffer declines is skipped like a finished one.
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      outstanding <= 2'b00;
    end else if (fire) begin
      outstanding <= 2'b11;
    end else if (!enable) begin
      outstanding <= 2'b00;
    end else begin
      outstanding <= outstanding & ~scrub_req_done;
    end
  end

  // Clearing the enable withdraws a request that is not yet claimed
  assign scrub_req_valid = outstanding & {2{enable}};
  assign scrub_req_addr = position;

  // PATROL POSITION
  assign advance = (outstanding != 2'b00) && ((outstanding & ~scrub_req_done) == 2'b00);

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      position <= '0;
    end else if (advance) begin
      position <= position + 31'd1;
    end
  end

endmodule
