// One DFI subchannel: bank state, refresh, queue, arbiter, gearbox and the port registers.
module rse_dfi_channel
  import rse_pkg::*;
  import rse_dfi_pkg::*;
(
  input  logic clk_dfi,
  input  logic rst_dfi,
  input  logic host_rst_dfi,
  input  logic phase_host,
  input  logic scan_en,
  input  dfi_timing_t timing,
  input  logic [1:0][3:0] held_groups,         // clk_host: bank indices of the merge buffer's lines

  // DFI
  output logic [13:0] address_p0,
  output logic [13:0] address_p1,
  output logic [1:0] cs_p0,
  output logic [1:0] cs_p1,
  output logic [159:0] wrdata,
  output logic [1:0] wrdata_en,
  output logic [1:0] rddata_en,
  input  logic [159:0] rddata,
  input  logic [1:0] rddata_valid,

  // slot port
  input  logic offer_valid,
  input  logic [1:0] offer_cmd,
  input  logic offer_rank,
  input  logic [4:0] offer_bank,
  input  logic [17:0] offer_row,
  input  logic [6:0] offer_col,
  input  logic [7:0] offer_deadline,
  output logic grant,
  output logic issue_valid,
  output logic [2:0] issue_cmd,
  output logic issue_rank,
  output logic [4:0] issue_bank,
  output logic [17:0] issue_row,

  // clk_host side
  input  logic lreq_valid,
  input  line_req_t lreq,
  output logic [1:0] credit_return,
  output logic dfi_idle,
  output logic ret_valid,
  output line_req_t ret_tag,
  output logic [639:0] ret_line,
  output logic wrg_valid,
  output logic [5:0] wrg_entry,
  output logic stage_req_valid,
  output logic [5:0] stage_req_entry,
  input  logic wd_valid,
  input  logic [639:0] wd_line,

  // status
  output logic [4:0] occupancy,
  output logic [1:0][3:0] postponed,           // per rank, signed
  output logic data_missing
);

  // OFFER REGISTER
  logic offer_valid_q;
  offer_cmd_t offer_cmd_q;
  logic offer_rank_q;
  logic [4:0] offer_bank_q;
  logic [17:0] offer_row_q;
  logic [6:0] offer_col_q;
  logic [7:0] offer_deadline_q;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      offer_valid_q <= 1'b0;
    end else begin
      offer_valid_q <= offer_valid;
    end
  end

  always_ff @(posedge clk_dfi) begin
    offer_cmd_q <= offer_cmd_t'(offer_cmd);
    offer_rank_q <= offer_rank;
    offer_bank_q <= offer_bank;
    offer_row_q <= offer_row;
    offer_col_q <= offer_col;
    offer_deadline_q <= offer_deadline;
  end

  // UNITS
  slot_cmd_t slot_grant;
  slot_cmd_t pick;
  slot_cmd_t refresh_request;
  dfi_command_t command_next;
  logic [63:0] bank_open;
  logic [5:0] lookup_bank;
  logic [17:0] lookup_row;
  logic [63:0] act_ok;
  logic [63:0] pre_ok;
  logic [63:0] cas_ok;
  logic [15:0] early_act_window;
  logic [15:0] early_rd_window;
  logic [15:0] early_wr_window;
  logic [15:0] act_window;
  logic [15:0] rd_window;
  logic [1:0] refresh_window;
  logic [1:0] refresh_hold;
  logic [1:0][3:0] refresh_prepared;
  logic [1:0] rank_waiting;
  logic [63:0] bank_wanted;
  logic rd_full;
  logic write_early;
  logic write_ok;
  logic fetch_valid;
  logic [5:0] fetch_entry;
  logic fetch_take;
  logic rddata_en_next;
  logic wrdata_en_next;
  logic [159:0] wrdata_next;
  logic [159:0] rddata_q;
  logic [1:0] rddata_valid_q;

  // The merge buffer's bank indices are taken on the clk_host edge, like the line requests
  logic [1:0][3:0] held_groups_xq;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      held_groups_xq <= '0;
    end else if (phase_host) begin
      held_groups_xq <= held_groups;
    end
  end

  rse_bank_state u_bank_state (
    .clk_dfi(clk_dfi),
    .rst_dfi(rst_dfi),
    .scan_en(scan_en),
    .timing(timing),
    .grant(slot_grant),
    .bank_open(bank_open),
    .act_ok(act_ok),
    .pre_ok(pre_ok),
    .cas_ok(cas_ok),
    .lookup_bank(lookup_bank),
    .lookup_row(lookup_row),
    .act_window(act_window),
    .rd_window(rd_window),
    .early_act_window(early_act_window),
    .early_rd_window(early_rd_window),
    .early_wr_window(early_wr_window),
    .refresh_window(refresh_window)
  );

  rse_refresh u_refresh (
    .clk_dfi(clk_dfi),
    .rst_dfi(rst_dfi),
    .timing(timing),
    .grant(slot_grant),
    .bank_open(bank_open),
    .act_ok(act_ok),
    .pre_ok(pre_ok),
    .refresh_window(refresh_window),
    .rank_waiting(rank_waiting),
    .bank_wanted(bank_wanted),
    .held_groups(held_groups_xq),
    .request(refresh_request),
    .hold(refresh_hold),
    .prepared(refresh_prepared),
    .postponed(postponed)
  );

  rse_cmd_queue u_cmd_queue (
    .clk_dfi(clk_dfi),
    .rst_dfi(rst_dfi),
    .host_rst_dfi(host_rst_dfi),
    .phase_host(phase_host),
    .scan_en(scan_en),
    .lreq_valid(lreq_valid),
    .lreq(lreq),
    .grant(slot_grant),
    .bank_open(bank_open),
    .lookup_bank(lookup_bank),
    .lookup_row(lookup_row),
    .act_ok(act_ok),
    .pre_ok(pre_ok),
    .cas_ok(cas_ok),
    .early_act_window(early_act_window),
    .early_rd_window(early_rd_window),
    .early_wr_window(early_wr_window),
    .hold(refresh_hold),
    .prepared(refresh_prepared),
    .rd_full(rd_full),
    .write_early(write_early),
    .write_ok(write_ok),
    .fetch_valid(fetch_valid),
    .fetch_entry(fetch_entry),
    .fetch_take(fetch_take),
    .pick(pick),
    .rank_waiting(rank_waiting),
    .bank_wanted(bank_wanted),
    .occupancy(occupancy)
  );

  rse_arbiter u_arbiter (
    .clk_dfi(clk_dfi),
    .rst_dfi(rst_dfi),
    .host_rst_dfi(host_rst_dfi),
    .offer_valid(offer_valid_q),
    .offer_cmd(offer_cmd_q),
    .offer_rank(offer_rank_q),
    .offer_bank(offer_bank_q),
    .offer_row(offer_row_q),
    .offer_col(offer_col_q),
    .offer_deadline(offer_deadline_q),
    .pick(pick),
    .refresh_request(refresh_request),
    .act_ok(act_ok),
    .pre_ok(pre_ok),
    .cas_ok(cas_ok),
    .act_window(act_window),
    .rd_window(rd_window),
    .hold(refresh_hold),
    .prepared(refresh_prepared),
    .rd_full(rd_full),
    .grant(slot_grant),
    .command_next(command_next)
  );

  rse_dfi_gearbox u_gearbox (
    .clk_dfi(clk_dfi),
    .rst_dfi(rst_dfi),
    .host_rst_dfi(host_rst_dfi),
    .phase_host(phase_host),
    .scan_en(scan_en),
    .timing(timing),
    .grant(slot_grant),
    .rddata(rddata_q),
    .rddata_valid(rddata_valid_q),
    .rddata_en_next(rddata_en_next),
    .wrdata_en_next(wrdata_en_next),
    .wrdata_next(wrdata_next),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_line(ret_line),
    .wrg_valid(wrg_valid),
    .wrg_entry(wrg_entry),
    .stage_req_valid(stage_req_valid),
    .stage_req_entry(stage_req_entry),
    .wd_valid(wd_valid),
    .wd_line(wd_line),
    .dfi_idle(dfi_idle),
    .fetch_valid(fetch_valid),
    .fetch_entry(fetch_entry),
    .fetch_take(fetch_take),
    .write_early(write_early),
    .write_ok(write_ok),
    .rd_full(rd_full),
    .data_missing(data_missing)
  );

  // DFI REGISTERS
  logic rddata_clk;
  logic wrdata_clk;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      cs_p0 <= 2'b11;
      cs_p1 <= 2'b11;
      address_p0 <= '0;
      address_p1 <= '0;
      wrdata_en <= '0;
      rddata_en <= '0;
      rddata_valid_q <= '0;
    end else begin
      cs_p0 <= command_next.cs_p0;
      cs_p1 <= command_next.cs_p1;
      address_p0 <= command_next.address_p0;
      address_p1 <= command_next.address_p1;
      wrdata_en <= {2{wrdata_en_next}};
      rddata_en <= {2{rddata_en_next}};
      rddata_valid_q <= rddata_valid;
    end
  end

  rse_clock_gate u_rddata_gate (
    .clk(clk_dfi),
    .enable(|rddata_valid),
    .test_en(scan_en),
    .gclk(rddata_clk)
  );

  always_ff @(posedge rddata_clk) begin
    rddata_q <= rddata;
  end

  rse_clock_gate u_wrdata_gate (
    .clk(clk_dfi),
    .enable(wrdata_en_next),
    .test_en(scan_en),
    .gclk(wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    wrdata <= wrdata_next;
  end

  // SLOT REPORT
  // A copy of the grant register, one cycle later, placed at the slot pins
  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      grant <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      grant <= slot_grant.valid & (slot_grant.source == SOURCE_OFFER);
      issue_valid <= slot_grant.valid;
    end
  end

  always_ff @(posedge clk_dfi) begin
    issue_cmd <= slot_grant.cmd;
    issue_rank <= slot_grant.request.rank;
    issue_bank <= slot_grant.request.bank;
    issue_row <= slot_grant.request.row;
  end

  // CREDITS
  // Launched on clk_dfi edges that are not clk_host edges, with the freed
  // entries of the cycle in between added in.
  logic credit_event;
  logic credit_held;
  logic [1:0] credit_return_xq;

  assign credit_event = slot_grant.valid & (slot_grant.source == SOURCE_ENGINE) & is_cas(slot_grant.cmd);

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi | host_rst_dfi) begin
      credit_held <= 1'b0;
      credit_return_xq <= '0;
    end else if (~phase_host) begin
      credit_held <= 1'b0;
      credit_return_xq <= 2'(credit_held) + 2'(credit_event);
    end else begin
      credit_held <= credit_event;
    end
  end

  assign credit_return = credit_return_xq;

endmodule
