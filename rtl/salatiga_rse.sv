// Refresh, patrol-scrub and write-merge engine of one DDR5 channel.
module salatiga_rse
  import rse_pkg::*;
  import rse_dfi_pkg::*;
#(
  parameter int MERGE_ENTRIES = 12
) (
  // CLOCK AND RESETS
  input  logic clk_dfi,
  input  logic rst_dfi_n,
  input  logic rst_host_n,
  input  logic rst_reg_n,

  // SCAN
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // DFI
  output logic [13:0] dfi0_address_p0,
  output logic [13:0] dfi0_address_p1,
  output logic [1:0] dfi0_cs_p0,
  output logic [1:0] dfi0_cs_p1,
  output logic [159:0] dfi0_wrdata,
  output logic [1:0] dfi0_wrdata_en,
  output logic [1:0] dfi0_rddata_en,
  input  logic [159:0] dfi0_rddata,
  input  logic [1:0] dfi0_rddata_valid,

  output logic [13:0] dfi1_address_p0,
  output logic [13:0] dfi1_address_p1,
  output logic [1:0] dfi1_cs_p0,
  output logic [1:0] dfi1_cs_p1,
  output logic [159:0] dfi1_wrdata,
  output logic [1:0] dfi1_wrdata_en,
  output logic [1:0] dfi1_rddata_en,
  input  logic [159:0] dfi1_rddata,
  input  logic [1:0] dfi1_rddata_valid,

  // SLOT PORT
  input  logic slot0_offer_valid,
  input  logic [1:0] slot0_offer_cmd,
  input  logic slot0_offer_rank,
  input  logic [4:0] slot0_offer_bank,
  input  logic [17:0] slot0_offer_row,
  input  logic [6:0] slot0_offer_col,
  input  logic [7:0] slot0_offer_deadline,
  output logic slot0_grant,
  output logic slot0_issue_valid,
  output logic [2:0] slot0_issue_cmd,
  output logic slot0_issue_rank,
  output logic [4:0] slot0_issue_bank,
  output logic [17:0] slot0_issue_row,

  input  logic slot1_offer_valid,
  input  logic [1:0] slot1_offer_cmd,
  input  logic slot1_offer_rank,
  input  logic [4:0] slot1_offer_bank,
  input  logic [17:0] slot1_offer_row,
  input  logic [6:0] slot1_offer_col,
  input  logic [7:0] slot1_offer_deadline,
  output logic slot1_grant,
  output logic slot1_issue_valid,
  output logic [2:0] slot1_issue_cmd,
  output logic slot1_issue_rank,
  output logic [4:0] slot1_issue_bank,
  output logic [17:0] slot1_issue_row,

  // PHASES
  output logic phase_host,
  output logic phase_reg,

  // HOST PORT
  input  logic host_req_valid,
  input  logic host_req_write,
  input  logic [39:0] host_req_addr,
  input  logic [63:0] host_req_be,
  input  logic [511:0] host_req_data,
  output logic host_req_ready,
  output logic host_hit_valid,
  output logic host_hit,

  // REGISTER PORT
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_irq
);

  // CLOCKS AND RESETS
  logic dfi_clk;
  logic host_clk;
  logic reg_clk;
  logic host_phase;
  logic reg_phase;
  logic reg_launch;
  logic reg_phase_host;
  logic rst_dfi;
  logic rst_host;
  logic rst_host_next;
  logic rst_reg;
  logic host_rst_dfi;
  logic dfi_in_reset_reg;
  logic host_in_reset_reg;

  rse_clkgen u_clkgen (
    .clk_dfi_pin(clk_dfi),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .rst_dfi_n(rst_dfi_n),
    .rst_host_n(rst_host_n),
    .rst_reg_n(rst_reg_n),
    .clk_dfi(dfi_clk),
    .clk_host(host_clk),
    .clk_reg(reg_clk),
    .phase_host(host_phase),
    .phase_reg(reg_phase),
    .launch_reg(reg_launch),
    .phase_reg_host(reg_phase_host),
    .rst_dfi(rst_dfi),
    .rst_host(rst_host),
    .rst_host_next(rst_host_next),
    .rst_reg(rst_reg),
    .host_rst_dfi(host_rst_dfi),
    .dfi_in_reset_reg(dfi_in_reset_reg),
    .host_in_reset_reg(host_in_reset_reg),
    .phase_host_out(phase_host),
    .phase_reg_out(phase_reg)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // REGISTER PORT
  logic rbus_valid;
  logic rbus_write;
  logic [15:0] rbus_addr;
  logic [31:0] rbus_wdata;
  logic dfi_rsp_done;
  logic [31:0] dfi_rsp_rdata;
  logic host_rsp_done;
  logic [31:0] host_rsp_rdata;
  logic host_irq;

  rse_reg_port u_reg_port (
    .clk_reg(reg_clk),
    .rst_reg(rst_reg),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .rbus_valid(rbus_valid),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .dfi_rsp_done(dfi_rsp_done),
    .dfi_rsp_rdata(dfi_rsp_rdata),
    .host_rsp_done(host_rsp_done),
    .host_rsp_rdata(host_rsp_rdata),
    .dfi_in_reset_reg(dfi_in_reset_reg),
    .host_in_reset_reg(host_in_reset_reg),
    .irq_host(host_irq)
  );

  // CLK_DFI REGISTERS
  dfi_timing_t timing;
  logic [1:0][4:0] queue_occupancy;
  logic [1:0][1:0][3:0] postponed;
  logic [1:0] data_missing;

  rse_dfi_regs u_dfi_regs (
    .clk_dfi(dfi_clk),
    .rst_dfi(rst_dfi),
    .phase_reg(reg_phase),
    .launch_reg(reg_launch),
    .scan_en(scan_en),
    .rbus_valid(rbus_valid),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rsp_done(dfi_rsp_done),
    .rsp_rdata(dfi_rsp_rdata),
    .timing(timing),
    .occupancy(queue_occupancy),
    .postponed(postponed),
    .data_missing(data_missing)
  );

  // SUBCHANNEL SIGNALS
  logic [1:0] lreq_valid;
  line_req_t [1:0] lreq;
  logic [1:0][1:0] credit_return;
  logic [1:0] dfi_idle;
  logic [1:0] ret_valid;
  line_req_t [1:0] ret_tag;
  logic [1:0][639:0] ret_line;
  logic [1:0] wrg_valid;
  logic [1:0][5:0] wrg_entry;
  logic [1:0] stage_req_valid;
  logic [1:0][5:0] stage_req_entry;
  logic [1:0] wd_valid;
  logic [639:0] wd_line;

  // DFI SUBCHANNEL 0
  logic [1:0][1:0][3:0] held_groups;          // per subchannel, rank and bank index

  rse_dfi_channel u_dfi0 (
    .clk_dfi(dfi_clk),
    .rst_dfi(rst_dfi),
    .host_rst_dfi(host_rst_dfi),
    .phase_host(host_phase),
    .scan_en(scan_en),
    .timing(timing),
    .held_groups(held_groups[0]),
    .address_p0(dfi0_address_p0),
    .address_p1(dfi0_address_p1),
    .cs_p0(dfi0_cs_p0),
    .cs_p1(dfi0_cs_p1),
    .wrdata(dfi0_wrdata),
    .wrdata_en(dfi0_wrdata_en),
    .rddata_en(dfi0_rddata_en),
    .rddata(dfi0_rddata),
    .rddata_valid(dfi0_rddata_valid),
    .offer_valid(slot0_offer_valid),
    .offer_cmd(slot0_offer_cmd),
    .offer_rank(slot0_offer_rank),
    .offer_bank(slot0_offer_bank),
    .offer_row(slot0_offer_row),
    .offer_col(slot0_offer_col),
    .offer_deadline(slot0_offer_deadline),
    .grant(slot0_grant),
    .issue_valid(slot0_issue_valid),
    .issue_cmd(slot0_issue_cmd),
    .issue_rank(slot0_issue_rank),
    .issue_bank(slot0_issue_bank),
    .issue_row(slot0_issue_row),
    .lreq_valid(lreq_valid[0]),
    .lreq(lreq[0]),
    .credit_return(credit_return[0]),
    .dfi_idle(dfi_idle[0]),
    .ret_valid(ret_valid[0]),
    .ret_tag(ret_tag[0]),
    .ret_line(ret_line[0]),
    .wrg_valid(wrg_valid[0]),
    .wrg_entry(wrg_entry[0]),
    .stage_req_valid(stage_req_valid[0]),
    .stage_req_entry(stage_req_entry[0]),
    .wd_valid(wd_valid[0]),
    .wd_line(wd_line),
    .occupancy(queue_occupancy[0]),
    .postponed(postponed[0]),
    .data_missing(data_missing[0])
  );

  // DFI SUBCHANNEL 1
  rse_dfi_channel u_dfi1 (
    .clk_dfi(dfi_clk),
    .rst_dfi(rst_dfi),
    .host_rst_dfi(host_rst_dfi),
    .phase_host(host_phase),
    .scan_en(scan_en),
    .timing(timing),
    .held_groups(held_groups[1]),
    .address_p0(dfi1_address_p0),
    .address_p1(dfi1_address_p1),
    .cs_p0(dfi1_cs_p0),
    .cs_p1(dfi1_cs_p1),
    .wrdata(dfi1_wrdata),
    .wrdata_en(dfi1_wrdata_en),
    .rddata_en(dfi1_rddata_en),
    .rddata(dfi1_rddata),
    .rddata_valid(dfi1_rddata_valid),
    .offer_valid(slot1_offer_valid),
    .offer_cmd(slot1_offer_cmd),
    .offer_rank(slot1_offer_rank),
    .offer_bank(slot1_offer_bank),
    .offer_row(slot1_offer_row),
    .offer_col(slot1_offer_col),
    .offer_deadline(slot1_offer_deadline),
    .grant(slot1_grant),
    .issue_valid(slot1_issue_valid),
    .issue_cmd(slot1_issue_cmd),
    .issue_rank(slot1_issue_rank),
    .issue_bank(slot1_issue_bank),
    .issue_row(slot1_issue_row),
    .lreq_valid(lreq_valid[1]),
    .lreq(lreq[1]),
    .credit_return(credit_return[1]),
    .dfi_idle(dfi_idle[1]),
    .ret_valid(ret_valid[1]),
    .ret_tag(ret_tag[1]),
    .ret_line(ret_line[1]),
    .wrg_valid(wrg_valid[1]),
    .wrg_entry(wrg_entry[1]),
    .stage_req_valid(stage_req_valid[1]),
    .stage_req_entry(stage_req_entry[1]),
    .wd_valid(wd_valid[1]),
    .wd_line(wd_line),
    .occupancy(queue_occupancy[1]),
    .postponed(postponed[1]),
    .data_missing(data_missing[1])
  );

  // HOST PORT
  logic [1:0] ret_announce_valid;
  logic [5:0] ret_announce_entry;
  logic [1:0] accept_ok;
  logic port_shut;
  logic [1:0] probe_hit;
  logic [1:0][2:0] inflight_writes;
  logic [1:0] h1_valid;
  logic h1_write;
  logic [30:0] h1_line;
  logic [1:0] h2_valid;
  logic h2_write;
  logic [30:0] h2_line;
  logic [1:0] h3_valid;
  logic h3_write;
  logic [63:0] h3_be;
  logic [511:0] h3_data;

  rse_host_port u_host_port (
    .clk_host(host_clk),
    .rst_host(rst_host),
    .rst_host_next(rst_host_next),
    .scan_en(scan_en),
    .host_req_valid(host_req_valid),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_be(host_req_be),
    .host_req_data(host_req_data),
    .host_req_ready(host_req_ready),
    .port_shut(port_shut),
    .host_hit_valid(host_hit_valid),
    .host_hit(host_hit),
    .ret_announce_valid(ret_announce_valid),
    .dfi_idle(dfi_idle),
    .accept_ok(accept_ok),
    .probe_hit(probe_hit),
    .inflight_writes(inflight_writes),
    .h1_valid(h1_valid),
    .h1_write(h1_write),
    .h1_line(h1_line),
    .h2_valid(h2_valid),
    .h2_write(h2_write),
    .h2_line(h2_line),
    .h3_valid(h3_valid),
    .h3_write(h3_write),
    .h3_be(h3_be),
    .h3_data(h3_data)
  );

  // MERGE BUFFERS
  logic [6:0] occupancy_limit;
  logic [7:0] urgent_age;
  logic [2:0] scrub_reserve;
  logic [1:0] bank_rows;
  logic [1:0][6:0] merge_occupancy;
  logic [1:0] wb_valid;
  logic [5:0] wb_entry;
  wb_action_t wb_action;
  logic wb_uncorrectable;
  logic [511:0] r4_data;
  logic [1:0] scrub_req_valid;
  logic [30:0] scrub_req_addr;
  logic [1:0] scrub_req_done;
  logic [1:0] scrub_req_taken;
  logic [1:0] stage_valid;
  logic [1:0][5:0] stage_entry;
  logic [1:0][511:0] stage_data;
  logic [1:0][7:0] stage_poison;
  logic [1:0] free_valid;
  logic [1:0][5:0] free_entry;

  for (genvar sc = 0; sc < 2; sc++) begin : g_merge
    rse_merge_buffer #(
      .MERGE_ENTRIES(MERGE_ENTRIES)
    ) u_merge (
      .clk_host(host_clk),
      .rst_host(rst_host),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .occupancy_limit(occupancy_limit),
      .urgent_age(urgent_age),
      .scrub_reserve(scrub_reserve),
      .bank_rows(bank_rows),
      .occupancy(merge_occupancy[sc]),
      .h1_valid(h1_valid[sc]),
      .h1_write(h1_write),
      .h1_line(h1_line),
      .h2_valid(h2_valid[sc]),
      .h2_write(h2_write),
      .h2_line(h2_line),
      .h3_valid(h3_valid[sc]),
      .h3_write(h3_write),
      .h3_be(h3_be),
      .h3_data(h3_data),
      .inflight_writes(inflight_writes[sc]),
      .port_open(host_req_ready),
      .accept_ok(accept_ok[sc]),
      .port_shut(port_shut),
      .held_groups(held_groups[sc]),
      .probe_hit(probe_hit[sc]),
      .lreq_valid(lreq_valid[sc]),
      .lreq(lreq[sc]),
      .credit_return(credit_return[sc]),
      .wb_valid(wb_valid[sc]),
      .wb_entry(wb_entry),
      .wb_action(wb_action),
      .wb_uncorrectable(wb_uncorrectable),
      .r4_data(r4_data),
      .scrub_req_valid(scrub_req_valid[sc]),
      .scrub_req_addr(scrub_req_addr),
      .scrub_req_done(scrub_req_done[sc]),
      .scrub_req_taken(scrub_req_taken[sc]),
      .stage_valid(stage_valid[sc]),
      .stage_entry(stage_entry[sc]),
      .stage_data(stage_data[sc]),
      .stage_poison(stage_poison[sc]),
      .free_valid(free_valid[sc]),
      .free_entry(free_entry[sc])
    );
  end

  // CORRECTION PATH
  logic dec_in_valid;
  logic [639:0] dec_in_line;
  logic dec_in_mark_valid;
  logic [3:0] dec_in_mark_device;
  logic dec_out_valid;
  logic [511:0] dec_out_data;
  line_status_t dec_out_status;
  logic [3:0] dec_out_device;
  logic [7:0] dec_out_codewords;
  logic enc_in_valid;
  logic [511:0] enc_in_data;
  logic [7:0] enc_in_poison;
  logic enc_out_valid;
  logic [639:0] enc_out_line;

  rse_correct u_correct (
    .clk(host_clk),
    .rst(rst_host),
    .dec_in_valid(dec_in_valid),
    .dec_in_line(dec_in_line),
    .dec_in_mark_valid(dec_in_mark_valid),
    .dec_in_mark_device(dec_in_mark_device),
    .dec_out_valid(dec_out_valid),
    .dec_out_data(dec_out_data),
    .dec_out_status(dec_out_status),
    .dec_out_device(dec_out_device),
    .dec_out_codewords(dec_out_codewords),
    .enc_in_valid(enc_in_valid),
    .enc_in_data(enc_in_data),
    .enc_in_poison(enc_in_poison),
    .enc_out_valid(enc_out_valid),
    .enc_out_line(enc_out_line)
  );

  // RETURN PATH
  logic auto_mark;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [1:0] uncorrectable_event;
  logic [1:0] log_overflow_event;
  logic [1:0][7:0] log_head;
  logic [1:0][8:0] log_count;
  logic log_read_valid;
  logic log_read_sc;
  logic [7:0] log_read_index;
  logic log_read_done;
  logic [63:0] log_read_data;
  logic mark_access_valid;
  logic mark_access_write;
  logic mark_access_sc;
  logic [7:0] mark_access_index;
  logic [4:0] mark_access_wdata;
  logic mark_access_done;
  logic [4:0] mark_access_rdata;

  rse_return_path u_return (
    .clk_host(host_clk),
    .rst_host(rst_host),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_tag(ret_tag),
    .ret_line(ret_line),
    .ret_announce_valid(ret_announce_valid),
    .ret_announce_entry(ret_announce_entry),
    .dec_in_valid(dec_in_valid),
    .dec_in_line(dec_in_line),
    .dec_in_mark_valid(dec_in_mark_valid),
    .dec_in_mark_device(dec_in_mark_device),
    .dec_out_valid(dec_out_valid),
    .dec_out_data(dec_out_data),
    .dec_out_status(dec_out_status),
    .dec_out_device(dec_out_device),
    .dec_out_codewords(dec_out_codewords),
    .wb_valid(wb_valid),
    .wb_entry(wb_entry),
    .wb_action(wb_action),
    .wb_uncorrectable(wb_uncorrectable),
    .r4_data(r4_data),
    .auto_mark(auto_mark),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .uncorrectable_event(uncorrectable_event),
    .log_overflow_event(log_overflow_event),
    .log_head(log_head),
    .log_count(log_count),
    .log_read_valid(log_read_valid),
    .log_read_sc(log_read_sc),
    .log_read_index(log_read_index),
    .log_read_done(log_read_done),
    .log_read_data(log_read_data),
    .mark_access_valid(mark_access_valid),
    .mark_access_write(mark_access_write),
    .mark_access_sc(mark_access_sc),
    .mark_access_index(mark_access_index),
    .mark_access_wdata(mark_access_wdata),
    .mark_access_done(mark_access_done),
    .mark_access_rdata(mark_access_rdata)
  );

  // WRITE STAGE
  // Left out of the host reset, so that every granted WR gets its line
  rse_write_stage u_write_stage (
    .clk_host(host_clk),
    .stage_req_valid(stage_req_valid),
    .stage_req_entry(stage_req_entry),
    .wrg_valid(wrg_valid),
    .wrg_entry(wrg_entry),
    .stage_valid(stage_valid),
    .stage_entry(stage_entry),
    .stage_data(stage_data),
    .stage_poison(stage_poison),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .enc_in_valid(enc_in_valid),
    .enc_in_data(enc_in_data),
    .enc_in_poison(enc_in_poison),
    .enc_out_line(enc_out_line),
    .wd_valid(wd_valid),
    .wd_line(wd_line)
  );

  // PATROL SCRUB
  logic scrub_enable;
  logic [23:0] scrub_interval;
  logic [30:0] scrub_position;

  rse_scrub u_scrub (
    .clk_host(host_clk),
    .rst_host(rst_host),
    .enable(scrub_enable),
    .interval(scrub_interval),
    .position(scrub_position),
    .scrub_req_valid(scrub_req_valid),
    .scrub_req_addr(scrub_req_addr),
    .scrub_req_done(scrub_req_done)
  );

  // CLK_HOST REGISTERS
  rse_host_regs #(
    .MERGE_ENTRIES(MERGE_ENTRIES)
  ) u_host_regs (
    .clk_host(host_clk),
    .rst_host(rst_host),
    .scan_en(scan_en),
    .phase_reg_host(reg_phase_host),
    .rbus_valid(rbus_valid),
    .rbus_write(rbus_write),
    .rbus_addr(rbus_addr),
    .rbus_wdata(rbus_wdata),
    .rsp_done(host_rsp_done),
    .rsp_rdata(host_rsp_rdata),
    .irq(host_irq),
    .occupancy_limit(occupancy_limit),
    .urgent_age(urgent_age),
    .scrub_reserve(scrub_reserve),
    .bank_rows(bank_rows),
    .occupancy(merge_occupancy),
    .scrub_enable(scrub_enable),
    .auto_mark(auto_mark),
    .scrub_interval(scrub_interval),
    .scrub_position(scrub_position),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .uncorrectable_event(uncorrectable_event),
    .log_overflow_event(log_overflow_event),
    .log_head(log_head),
    .log_count(log_count),
    .log_read_valid(log_read_valid),
    .log_read_sc(log_read_sc),
    .log_read_index(log_read_index),
    .log_read_done(log_read_done),
    .log_read_data(log_read_data),
    .mark_access_valid(mark_access_valid),
    .mark_access_write(mark_access_write),
    .mark_access_sc(mark_access_sc),
    .mark_access_index(mark_access_index),
    .mark_access_wdata(mark_access_wdata),
    .mark_access_done(mark_access_done),
    .mark_access_rdata(mark_access_rdata)
  );

endmodule
