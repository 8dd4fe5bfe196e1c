// Write data of both subchannels: stage read, encode and hand-off to the gearboxes.
module rse_write_stage (
  input  logic clk_host,

  // stage requests and WR grants, launched in phase_host cycles
  input  logic [1:0] stage_req_valid,
  input  logic [1:0][5:0] stage_req_entry,
  input  logic [1:0] wrg_valid,
  input  logic [1:0][5:0] wrg_entry,

  // stage read from the merge buffers
  output logic [1:0] stage_valid,
  output logic [1:0][5:0] stage_entry,
  input  logic [1:0][511:0] stage_data,
  input  logic [1:0][7:0] stage_poison,

  // entries freed by their WR grant
  output logic [1:0] free_valid,
  output logic [1:0][5:0] free_entry,

  // encoder
  output logic enc_in_valid,
  output logic [511:0] enc_in_data,
  output logic [7:0] enc_in_poison,
  input  logic [639:0] enc_out_line,

  // write data to the gearboxes
  output logic [1:0] wd_valid,
  output logic [639:0] wd_line
);

  // No register here has a reset. A host reset must not cut the line of a WR that is already
  // granted, and the pipeline runs empty within three cycles of its last request, which the
  // clk_dfi reset keeps at 0.

  // REQUEST CAPTURE AND SKID
  // When both subchannels request together, sc1 reads one cycle later.
  // A subchannel requests at most every other cycle, so one entry is enough.
  logic [1:0] req_pending_xq;
  logic [1:0][5:0] req_entry_xq;

  always_ff @(posedge clk_host) begin
    req_pending_xq[0] <= stage_req_valid[0];
    req_pending_xq[1] <= stage_req_valid[1] | (req_pending_xq[1] & req_pending_xq[0]);
  end

  for (genvar s = 0; s < 2; s++) begin : g_capture
    always_ff @(posedge clk_host) begin
      if (stage_req_valid[s]) begin
        req_entry_xq[s] <= stage_req_entry[s];
      end
    end
  end

  skid_overrun: assert property (@(posedge clk_host)
    !(stage_req_valid[1] && req_pending_xq[1] && req_pending_xq[0]));

  // FREE
  // Timed like the stage read of a grant, sc1 one cycle late when both come together, so that
  // in the late write mode an entry is freed in the cycle of its stage read.
  logic [1:0] free_pending_xq;
  logic [1:0][5:0] free_entry_xq;

  always_ff @(posedge clk_host) begin
    free_pending_xq[0] <= wrg_valid[0];
    free_pending_xq[1] <= wrg_valid[1] | (free_pending_xq[1] & free_pending_xq[0]);
  end

  for (genvar s = 0; s < 2; s++) begin : g_free
    always_ff @(posedge clk_host) begin
      if (wrg_valid[s]) begin
        free_entry_xq[s] <= wrg_entry[s];
      end
    end
  end

  assign free_valid = {free_pending_xq[1] & ~free_pending_xq[0], free_pending_xq[0]};
  assign free_entry = free_entry_xq;

  // S0 STAGE READ
  assign stage_valid = {req_pending_xq[1] & ~req_pending_xq[0], req_pending_xq[0]};
  assign stage_entry = req_entry_xq;

  // S1 ENCODE
  logic s1_valid;
  logic s1_sc;

  always_ff @(posedge clk_host) begin
    s1_valid <= |req_pending_xq;
    s1_sc <= ~req_pending_xq[0];
  end

  assign enc_in_valid = s1_valid;
  assign enc_in_data = s1_sc ? stage_data[1] : stage_data[0];
  assign enc_in_poison = s1_sc ? stage_poison[1] : stage_poison[0];

  // S2 WRITE DATA
  // The line register is the encoder output register, which keeps the request to data time
  // within the write latency when sc1 waited in the skid.
  always_ff @(posedge clk_host) begin
    wd_valid <= {s1_valid & s1_sc, s1_valid & ~s1_sc};
  end

  assign wd_line = enc_out_line;

endmodule
