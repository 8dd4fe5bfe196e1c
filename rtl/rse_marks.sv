// Mark table of one subchannel: failed device per rank, bank and row region.
module rse_marks (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  // lookup, index in R0, mark in R1
  input  logic lookup_valid,
  input  logic [7:0] lookup_index,
  output logic mark_valid,
  output logic [3:0] mark_device,

  // auto-mark from a corrected scrub line
  input  logic update_valid,
  input  logic [7:0] update_index,
  input  logic [3:0] update_device,

  // register access, held until done
  input  logic access_valid,
  input  logic access_write,
  input  logic [7:0] access_index,
  input  logic [4:0] access_wdata,            // {valid, device}
  output logic access_done,
  output logic [4:0] access_rdata
);

  logic update_pending;
  logic [7:0] update_pending_index;
  logic [3:0] update_pending_device;
  logic update_accept;
  logic update_grant;
  logic access_grant;
  logic ram_en;
  logic ram_write;
  logic [7:0] ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  // PORT SCHEDULE
  // The lookup owns the port; a pending auto-mark and then a register access
  // take the free cycles, which come at least every other cycle.
  assign update_grant = update_pending & ~lookup_valid;
  assign access_grant = access_valid & ~access_done & ~lookup_valid & ~update_pending;

  assign ram_en = lookup_valid | update_pending | access_grant;
  assign ram_write = ~lookup_valid & (update_pending | access_write);

  always_comb begin
    if (lookup_valid) begin
      ram_addr = lookup_index;
    end else if (update_pending) begin
      ram_addr = update_pending_index;
    end else begin
      ram_addr = access_index;
    end
  end

  always_comb begin
    if (update_pending) begin
      ram_wdata = {1'b1, 27'b0, update_pending_device};
    end else begin
      ram_wdata = {access_wdata[4], 27'b0, access_wdata[3:0]};
    end
  end

  rse_sram_1p #(
    .WIDTH(32)
  ) u_ram (
    .clk(clk),
    .test_mode(test_mode),
    .en(ram_en),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // AUTO-MARK HOLD
  // One request is held; a second one that arrives while it waits is dropped
  // and the region is marked again on a later scrub pass.
  assign update_accept = update_valid & ~update_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_pending <= 1'b0;
    end else if (update_grant) begin
      update_pending <= 1'b0;
    end else if (update_valid) begin
      update_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_accept) begin
      update_pending_index <= update_index;
      update_pending_device <= update_device;
    end
  end

  // REGISTER ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_grant;
    end
  end

  assign access_rdata = {ram_rdata[31], ram_rdata[3:0]};

  // LOOKUP RESULT
  // A lookup up to four cycles behind an auto-mark of its region reads the
  // table before the mark is written. It takes the held or arriving mark
  // instead, so a second corrected line of the region decodes with it and
  // does not mark the region again.
  logic lookup_valid_r1;
  logic [7:0] lookup_index_r1;
  logic forward_pending;
  logic forward_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_r1 <= 1'b0;
    end else begin
      lookup_valid_r1 <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index_r1 <= lookup_index;
  end

  assign forward_pending = lookup_valid_r1 & update_pending & (update_pending_index == lookup_index_r1);
  assign forward_update = lookup_valid_r1 & update_accept & (update_index == lookup_index_r1);

  always_comb begin
    if (forward_pending) begin
      mark_valid = 1'b1;
      mark_device = update_pending_device;
    end else if (forward_update) begin
      mark_valid = 1'b1;
      mark_device = update_device;
    end else begin
      mark_valid = ram_rdata[31];
      mark_device = ram_rdata[3:0];
    end
  end

endmodule
