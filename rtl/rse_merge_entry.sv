// One write-merge entry with its tag, state and age.
module rse_merge_entry #(
  parameter int HOLD_AGE = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // COMPARE
  input  logic [30:0] host_line,
  input  logic [30:0] scrub_line,
  output logic host_match,
  output logic scrub_match,

  // LOAD
  input  logic alloc,                          // host write allocates
  input  logic claim,                          // scrub read claims
  input  logic [30:0] new_tag,
  input  logic new_blocked,
  input  logic [5:0] new_blocker,

  // EVENTS
  input  logic issue,                          // line request queued
  input  logic issue_write,                    // WR, else RMW read
  input  logic wb_complete,
  input  logic wb_free,
  input  logic stage_free,
  input  logic full_load,
  input  logic full_value,
  input  logic cancel_set,
  input  logic poison_load,
  input  logic [7:0] poison_value,
  input  logic free_valid,
  input  logic [5:0] free_index,
  input  logic [7:0] urgent_age,
  input  logic hold_off,                       // buffer at its occupancy limit or port shut

  // STATUS
  output logic is_free,
  output logic is_open,
  output logic is_complete,
  output logic is_scrub,
  output logic patrol,                         // claimed by the scrubber, until freed
  output logic full,
  output logic urgent,
  output logic aged,
  output logic drain_ready,
  output logic [7:0] age,
  output logic cancel,
  output logic [30:0] tag,
  output logic [7:0] poison
);

  typedef enum logic [2:0] {
    ST_FREE     = 3'd0,
    ST_OPEN     = 3'd1,
    ST_RMW      = 3'd2,                        // RMW read queued, waiting for its return
    ST_COMPLETE = 3'd3,                        // full line, WR not yet queued
    ST_WRITE    = 3'd4,                        // WR queued, waiting for the stage read
    ST_SCRUB    = 3'd5                         // scrub read queued, waiting for its return
  } entry_state_t;

  entry_state_t state;
  logic load;
  logic blocked;
  logic [5:0] blocker;
  logic gclk;

  assign load = alloc | claim;

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_FREE;
    end else if (alloc) begin
      state <= ST_OPEN;
    end else if (claim) begin
      state <= ST_SCRUB;
    end else if (issue) begin
      state <= issue_write ? ST_WRITE : ST_RMW;
    end else if (wb_complete) begin
      state <= ST_COMPLETE;
    end else if (wb_free | stage_free) begin
      state <= ST_FREE;
    end
  end

  assign is_free = (state == ST_FREE);
  assign is_open = (state == ST_OPEN);
  assign is_complete = (state == ST_COMPLETE);
  assign is_scrub = (state == ST_SCRUB);

  // TAG AND BLOCKER
  rse_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    tag <= new_tag;
    blocker <= new_blocker;
  end

  // FLAGS
  always_ff @(posedge clk) begin
    if (load) begin
      patrol <= claim;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      blocked <= new_blocked & alloc;
    end else if (free_valid && free_index == blocker) begin
      blocked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      full <= 1'b0;
    end else if (full_load) begin
      full <= full_value;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cancel <= 1'b0;
    end else if (cancel_set) begin
      cancel <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      poison <= '0;
    end else if (poison_load) begin
      poison <= poison_value;
    end
  end

  // AGE
  always_ff @(posedge clk) begin
    if (load) begin
      age <= '0;
    end else if (!is_free && age != 8'hff) begin
      age <= age + 8'd1;
    end
  end

  assign urgent = (age >= urgent_age);
  assign aged = age[7];

  // Partial lines wait HOLD_AGE cycles so that writes to one line can merge. No write
  // is accepted while the buffer is at its limit or the host port is shut, so the hold
  // is dropped then.
  assign drain_ready = (is_open & ~blocked & (full | urgent | hold_off | (age >= 8'(HOLD_AGE)))) | is_complete;

  // COMPARE
  assign host_match = (tag == host_line);
  assign scrub_match = (tag == scrub_line);

endmodule
