// Return path of both subchannels: capture, mark lookup, decode, write-back and logging.
module rse_return_path (
  input  logic clk_host,
  input  logic rst_host,
  input  logic test_mode,
  input  logic scan_en,

  // returns from the gearboxes, launched in phase_host cycles
  input  logic [1:0] ret_valid,
  input  rse_pkg::line_req_t [1:0] ret_tag,
  input  logic [1:0][639:0] ret_line,

  // announce to the merge buffers in R0
  output logic [1:0] ret_announce_valid,
  output logic [5:0] ret_announce_entry,

  // decoder
  output logic dec_in_valid,
  output logic [639:0] dec_in_line,
  output logic dec_in_mark_valid,
  output logic [3:0] dec_in_mark_device,
  input  logic dec_out_valid,
  input  logic [511:0] dec_out_data,
  input  rse_pkg::line_status_t dec_out_status,
  input  logic [3:0] dec_out_device,
  input  logic [7:0] dec_out_codewords,

  // write-back to the merge buffers in R3, data in R4
  output logic [1:0] wb_valid,
  output logic [5:0] wb_entry,
  output rse_pkg::wb_action_t wb_action,
  output logic wb_uncorrectable,
  output logic [511:0] r4_data,

  // status and counters
  input  logic auto_mark,
  output logic [15:0] corrected_count,
  output logic [15:0] uncorrectable_count,
  output logic [1:0] uncorrectable_event,
  output logic [1:0] log_overflow_event,
  output logic [1:0][7:0] log_head,
  output logic [1:0][8:0] log_count,

  // register access to the log and mark macros
  input  logic log_read_valid,
  input  logic log_read_sc,
  input  logic [7:0] log_read_index,
  output logic log_read_done,
  output logic [63:0] log_read_data,
  input  logic mark_access_valid,
  input  logic mark_access_write,
  input  logic mark_access_sc,
  input  logic [7:0] mark_access_index,
  input  logic [4:0] mark_access_wdata,         // {valid, device}
  output logic mark_access_done,
  output logic [4:0] mark_access_rdata
);

  import rse_pkg::*;

  typedef struct packed {
    logic scrub;
    logic [ENTRY_BITS-1:0] entry;
    logic rank;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0] row;
    logic [COL_BITS-1:0] col;
  } location_t;

  function automatic location_t location_of(input line_req_t tag);
    location_t l;
    l.scrub = tag.kind == LREQ_SCRUB_RD;
    l.entry = tag.entry;
    l.rank = tag.rank;
    l.bank = tag.bank;
    l.row = tag.row;
    l.col = tag.col;
    return l;
  endfunction

  // CAPTURE AND SKID
  // The gearbox holds a return's line for at least four clk_dfi cycles, and R1
  // loads three clk_dfi cycles after the launch, so the line of sc0, which
  // always wins the selection, is read straight from the gearbox. Its location
  // is still captured, because it addresses the mark macro in R0. Each
  // subchannel returns at most every other cycle, so the skid register of sc1
  // waits at most one cycle and is free again before its next return.
  logic [1:0] ret_pending_xq;
  location_t [1:0] ret_location_xq;
  logic [639:0] skid_line_xq;
  logic [1:0] capture_clk;

  for (genvar s = 0; s < 2; s++) begin : g_capture
    location_t location_xq;

    rse_clock_gate u_gate (
      .clk(clk_host),
      .enable(ret_valid[s]),
      .test_en(scan_en),
      .gclk(capture_clk[s])
    );

    always_ff @(posedge capture_clk[s]) begin
      location_xq <= location_of(ret_tag[s]);
    end

    assign ret_location_xq[s] = location_xq;
  end

  always_ff @(posedge capture_clk[1]) begin
    skid_line_xq <= ret_line[1];
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      ret_pending_xq <= '0;
    end else begin
      ret_pending_xq[0] <= ret_valid[0];
      ret_pending_xq[1] <= ret_valid[1] | (ret_pending_xq[1] & ret_pending_xq[0]);
    end
  end

  // A second sc1 return while the first still waits would overwrite it.
  skid_overrun: assert property (@(posedge clk_host) disable iff (rst_host !== 1'b0)
    !(ret_valid[1] && ret_pending_xq[1] && ret_pending_xq[0]));

  // The line of sc0 is read from the gearbox until R1 loads, so the gearbox must not launch again before then.
  gearbox_hold: assert property (@(posedge clk_host) disable iff (rst_host !== 1'b0)
    ret_pending_xq[0] |-> ret_line[0] === $past(ret_line[0]));

  // ANNOUNCE
  // Registered from the same inputs as the capture, so it is valid in the
  // cycle in which its return is selected.
  logic next_select1;
  logic [5:0] next_entry1;
  logic [1:0] announce_valid_xq;
  logic [5:0] announce_entry_xq;

  assign next_select1 = ~ret_valid[0] & (ret_valid[1] | (ret_pending_xq[1] & ret_pending_xq[0]));
  assign next_entry1 = ret_valid[1] ? ret_tag[1].entry : ret_location_xq[1].entry;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      announce_valid_xq <= '0;
    end else begin
      announce_valid_xq <= {next_select1, ret_valid[0]};
    end
  end

  always_ff @(posedge clk_host) begin
    announce_entry_xq <= ret_valid[0] ? ret_tag[0].entry : next_entry1;
  end

  assign ret_announce_valid = announce_valid_xq;
  assign ret_announce_entry = announce_entry_xq;

  // R0 SELECT AND MARK LOOKUP
  logic r0_valid;
  logic r0_sc;
  location_t r0_location;
  logic [1:0] lookup_valid;
  logic [7:0] lookup_index;

  assign r0_valid = |ret_pending_xq;
  assign r0_sc = ~ret_pending_xq[0];
  assign r0_location = r0_sc ? ret_location_xq[1] : ret_location_xq[0];
  assign lookup_valid = {r0_sc & ret_pending_xq[1], ret_pending_xq[0]};
  assign lookup_index = {r0_location.rank, r0_location.bank, r0_location.row[17:16]};

  // R1 DECODER INPUT
  logic r1_valid;
  logic r1_sc;
  location_t r1_location;
  logic [639:0] r1_line_xq;
  logic r1_clk;
  logic [1:0] mark_valid;
  logic [1:0][3:0] mark_device;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge clk_host) begin
    r1_sc <= r0_sc;
    r1_location <= r0_location;
  end

  rse_clock_gate u_r1_gate (
    .clk(clk_host),
    .enable(r0_valid),
    .test_en(scan_en),
    .gclk(r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_line_xq <= r0_sc ? skid_line_xq : ret_line[0];
  end

  assign dec_in_valid = r1_valid;
  assign dec_in_line = r1_line_xq;
  assign dec_in_mark_valid = mark_valid[r1_sc];
  assign dec_in_mark_device = mark_device[r1_sc];

  // R2 AND R3 LOCATION
  logic r2_sc;
  location_t r2_location;
  logic r2_mark_valid;
  logic r3_sc;
  location_t r3_location;
  logic r3_mark_valid;

  always_ff @(posedge clk_host) begin
    r2_sc <= r1_sc;
    r2_location <= r1_location;
    r2_mark_valid <= dec_in_mark_valid;
    r3_sc <= r2_sc;
    r3_location <= r2_location;
    r3_mark_valid <= r2_mark_valid;
  end

  // R3 WRITE-BACK
  logic corrected;
  logic uncorrectable;

  assign corrected = dec_out_valid & (dec_out_status == LINE_CORRECTED);
  assign uncorrectable = dec_out_valid & (dec_out_status == LINE_UNCORRECT);

  assign wb_valid = {dec_out_valid & r3_sc, dec_out_valid & ~r3_sc};
  assign wb_entry = r3_location.entry;
  assign wb_uncorrectable = dec_out_status == LINE_UNCORRECT;

  always_comb begin
    if (!r3_location.scrub) begin
      wb_action = WB_MERGE;
    end else if (dec_out_status == LINE_CORRECTED) begin
      wb_action = WB_FULL;
    end else begin
      wb_action = WB_RELEASE;
    end
  end

  // R4 WRITE-BACK DATA
  // At most one subchannel writes back in a cycle, so one register serves both merge buffers.
  logic r4_clk;

  rse_clock_gate u_r4_gate (
    .clk(clk_host),
    .enable(dec_out_valid),
    .test_en(scan_en),
    .gclk(r4_clk)
  );

  always_ff @(posedge r4_clk) begin
    r4_data <= dec_out_data;
  end

  // ERROR COUNTERS
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (corrected && corrected_count != 16'hffff) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (uncorrectable && uncorrectable_count != 16'hffff) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  assign uncorrectable_event = {uncorrectable & r3_sc, uncorrectable & ~r3_sc};

  // LOG AND MARK TABLES
  logic [63:0] log_record;
  logic log_write;
  logic auto_mark_update;
  logic [1:0] log_done;
  logic [1:0][63:0] log_data;
  logic [1:0] mark_done;
  logic [1:0][4:0] mark_data;

  assign log_write = dec_out_valid & (dec_out_status != LINE_CLEAN);
  assign log_record = {18'b0, r3_location.col, r3_location.row, r3_location.bank, r3_location.rank,
                       dec_out_codewords, dec_out_device, r3_location.scrub, dec_out_status};

  // Only an unmarked region is marked, judged by the lookup of this line.
  assign auto_mark_update = auto_mark & corrected & r3_location.scrub & ~r3_mark_valid;

  rse_marks u_marks0 (
    .clk(clk_host),
    .rst(rst_host),
    .test_mode(test_mode),
    .lookup_valid(lookup_valid[0]),
    .lookup_index(lookup_index),
    .mark_valid(mark_valid[0]),
    .mark_device(mark_device[0]),
    .update_valid(auto_mark_update & ~r3_sc),
    .update_index({r3_location.rank, r3_location.bank, r3_location.row[17:16]}),
    .update_device(dec_out_device),
    .access_valid(mark_access_valid & ~mark_access_sc),
    .access_write(mark_access_write),
    .access_index(mark_access_index),
    .access_wdata(mark_access_wdata),
    .access_done(mark_done[0]),
    .access_rdata(mark_data[0])
  );

  rse_marks u_marks1 (
    .clk(clk_host),
    .rst(rst_host),
    .test_mode(test_mode),
    .lookup_valid(lookup_valid[1]),
    .lookup_index(lookup_index),
    .mark_valid(mark_valid[1]),
    .mark_device(mark_device[1]),
    .update_valid(auto_mark_update & r3_sc),
    .update_index({r3_location.rank, r3_location.bank, r3_location.row[17:16]}),
    .update_device(dec_out_device),
    .access_valid(mark_access_valid & mark_access_sc),
    .access_write(mark_access_write),
    .access_index(mark_access_index),
    .access_wdata(mark_access_wdata),
    .access_done(mark_done[1]),
    .access_rdata(mark_data[1])
  );

  rse_error_log u_log0 (
    .clk(clk_host),
    .rst(rst_host),
    .test_mode(test_mode),
    .write_valid(log_write & ~r3_sc),
    .write_record(log_record),
    .head(log_head[0]),
    .count(log_count[0]),
    .overflow(log_overflow_event[0]),
    .read_valid(log_read_valid & ~log_read_sc),
    .read_index(log_read_index),
    .read_done(log_done[0]),
    .read_data(log_data[0])
  );

  rse_error_log u_log1 (
    .clk(clk_host),
    .rst(rst_host),
    .test_mode(test_mode),
    .write_valid(log_write & r3_sc),
    .write_record(log_record),
    .head(log_head[1]),
    .count(log_count[1]),
    .overflow(log_overflow_event[1]),
    .read_valid(log_read_valid & log_read_sc),
    .read_index(log_read_index),
    .read_done(log_done[1]),
    .read_data(log_data[1])
  );

  assign log_read_done = |log_done;
  assign log_read_data = log_read_sc ? log_data[1] : log_data[0];
  assign mark_access_done = |mark_done;
  assign mark_access_rdata = mark_access_sc ? mark_data[1] : mark_data[0];

endmodule
