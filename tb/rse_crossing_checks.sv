package rse_crossing_pkg;

  typedef enum int {
    ON_HOST_EDGE,                              // changes only on clk_host edges
    OFF_HOST_EDGE,                             // changes only on clk_dfi edges between clk_host edges
    ON_REG_EDGE,                               // changes only on clk_reg edges
    BEFORE_REG_EDGE                            // changes only one clk_dfi cycle before a clk_reg edge
  } crossing_rule_t;

endpackage

module rse_crossing_watch
  import rse_crossing_pkg::*;
#(
  parameter int WIDTH = 1,
  parameter string NAME = "",
  parameter crossing_rule_t RULE = ON_HOST_EDGE
) (
  input  logic clk_dfi,
  input  logic [WIDTH-1:0] value,
  input  logic armed,                          // clocks regular, register out of its reset
  input  logic host_rose,                      // the last clk_dfi edge was a clk_host edge
  input  logic reg_rose,                       // the last clk_dfi edge was a clk_reg edge
  output int judged
);

  logic [WIDTH-1:0] value_last;
  logic changed_last;
  logic changed;

  assign changed = value !== value_last;

  // Sampled between edges, where every clock domain is settled
  always @(negedge clk_dfi) begin
    if (armed && changed) begin
      case (RULE)
        ON_HOST_EDGE:
          if (!host_rose) salatiga_rse_tb.fail({NAME, " changed on a clk_dfi edge that is not a clk_host edge"});
        OFF_HOST_EDGE:
          if (host_rose) salatiga_rse_tb.fail({NAME, " changed on a clk_host edge"});
        ON_REG_EDGE:
          if (!reg_rose) salatiga_rse_tb.fail({NAME, " changed on an edge that is not a clk_reg edge"});
        default: ;
      endcase
    end

    // Judged one cycle late, once the next edge is known
    if (RULE == BEFORE_REG_EDGE && armed && changed_last && !reg_rose)
      salatiga_rse_tb.fail({NAME, " changed on an edge that is not one clk_dfi cycle before a clk_reg edge"});

    value_last <= value;
    changed_last <= armed && changed;
    if (armed && changed) judged <= judged + 1;
  end

  initial judged = 0;

  // Printed only on request, because the bench's verdict must stay its last line
  final if (judged == 0 && $test$plusargs("crossing_counts")) $display("crossing checks: %s never changed while armed", NAME);

endmodule

module rse_crossing_checks;

  import rse_pkg::*;
  import rse_crossing_pkg::*;

  localparam int TAG_BITS = $bits(line_req_t);
  localparam int LOCATION_BITS = 1 + ENTRY_BITS + 1 + BANK_BITS + ROW_BITS + COL_BITS;

`define RSE_DUT salatiga_rse_tb.dut

  logic clk_dfi;
  logic clk_host;
  logic clk_reg;
  logic host_last;
  logic reg_last;
  logic host_rose;
  logic reg_rose;

  assign clk_dfi = salatiga_rse_tb.clk_dfi;
  assign clk_host = `RSE_DUT.u_clkgen.clk_host;
  assign clk_reg = `RSE_DUT.u_clkgen.clk_reg;

  // CLOCK EDGES
  // Taken from the divided clocks themselves, not from the phase registers whose enables are judged
  assign host_rose = clk_host === 1'b1 && host_last === 1'b0;
  assign reg_rose = clk_reg === 1'b1 && reg_last === 1'b0;

  always @(negedge clk_dfi) begin
    host_last <= clk_host;
    reg_last <= clk_reg;
  end

  // ARMING
  // The divider is forced to its start state on the edge after release_clear, and that edge need not
  // be a divided-clock edge, so the checks wait a few cycles after each clear. Registers with a
  // synchronous reset are also let off on every edge that samples their reset.
  int steady_cycles;
  logic dfi_reset_last;
  logic host_reset_last;
  logic steady;
  logic dfi_armed;
  logic host_armed;

  always @(negedge clk_dfi) begin
    if (!salatiga_rse_tb.checks_armed || `RSE_DUT.u_clkgen.release_clear !== 1'b0) steady_cycles <= 0;
    else if (steady_cycles < 1000) steady_cycles <= steady_cycles + 1;
    dfi_reset_last <= `RSE_DUT.rst_dfi !== 1'b0 || `RSE_DUT.host_rst_dfi !== 1'b0;
    host_reset_last <= `RSE_DUT.rst_host !== 1'b0;
  end

  assign steady = steady_cycles >= 4;
  assign dfi_armed = steady && !dfi_reset_last;
  assign host_armed = steady && !host_reset_last;

  // Changes judged by each watcher, printed with +crossing_counts
  int judged [19];

  // CLK_HOST TO CLK_DFI, CAPTURED WITH PHASE_HOST
  rse_crossing_watch #(.NAME("u_clkgen.host_reset_dfi_xq"), .RULE(ON_HOST_EDGE)) u_host_reset_dfi (
    .clk_dfi, .value(`RSE_DUT.u_clkgen.host_reset_dfi_xq), .armed(steady), .host_rose, .reg_rose, .judged(judged[0]));

  rse_crossing_watch #(.WIDTH(2), .NAME("u_dfi*.u_cmd_queue.capture_valid_xq"), .RULE(ON_HOST_EDGE)) u_capture_valid (
    .clk_dfi, .value({`RSE_DUT.u_dfi0.u_cmd_queue.capture_valid_xq, `RSE_DUT.u_dfi1.u_cmd_queue.capture_valid_xq}),
    .armed(dfi_armed), .host_rose, .reg_rose, .judged(judged[1]));

  rse_crossing_watch #(.WIDTH(2 * TAG_BITS), .NAME("u_dfi*.u_cmd_queue.capture_xq"), .RULE(ON_HOST_EDGE)) u_capture (
    .clk_dfi, .value({`RSE_DUT.u_dfi0.u_cmd_queue.capture_xq, `RSE_DUT.u_dfi1.u_cmd_queue.capture_xq}),
    .armed(steady), .host_rose, .reg_rose, .judged(judged[2]));

  rse_crossing_watch #(.WIDTH(16), .NAME("u_dfi*.held_groups_xq"), .RULE(ON_HOST_EDGE)) u_held_groups (
    .clk_dfi, .value({`RSE_DUT.u_dfi0.held_groups_xq, `RSE_DUT.u_dfi1.held_groups_xq}),
    .armed(dfi_armed), .host_rose, .reg_rose, .judged(judged[18]));

  rse_crossing_watch #(.WIDTH(4 * 640), .NAME("u_dfi*.u_gearbox.g_stage[*].line_xq"), .RULE(ON_HOST_EDGE)) u_stage (
    .clk_dfi,
    .value({`RSE_DUT.u_dfi0.u_gearbox.g_stage[0].line_xq, `RSE_DUT.u_dfi0.u_gearbox.g_stage[1].line_xq,
            `RSE_DUT.u_dfi1.u_gearbox.g_stage[0].line_xq, `RSE_DUT.u_dfi1.u_gearbox.g_stage[1].line_xq}),
    .armed(steady), .host_rose, .reg_rose, .judged(judged[3]));

  // CLK_REG TO CLK_DFI, CAPTURED WITH PHASE_REG
  rse_crossing_watch #(.NAME("u_dfi_regs.request_xq"), .RULE(ON_REG_EDGE)) u_dfi_request (
    .clk_dfi, .value(`RSE_DUT.u_dfi_regs.request_xq), .armed(dfi_armed), .host_rose, .reg_rose, .judged(judged[4]));

  rse_crossing_watch #(.WIDTH(43), .NAME("u_dfi_regs.{write_xq, word_xq, wdata_xq}"), .RULE(ON_REG_EDGE)) u_dfi_access (
    .clk_dfi, .value({`RSE_DUT.u_dfi_regs.write_xq, `RSE_DUT.u_dfi_regs.word_xq, `RSE_DUT.u_dfi_regs.wdata_xq}),
    .armed(steady), .host_rose, .reg_rose, .judged(judged[5]));

  // CLK_REG TO CLK_HOST, CAPTURED WITH PHASE_REG_HOST
  rse_crossing_watch #(.NAME("u_host_regs.request_xq"), .RULE(ON_REG_EDGE)) u_host_request (
    .clk_dfi, .value(`RSE_DUT.u_host_regs.request_xq), .armed(host_armed), .host_rose, .reg_rose, .judged(judged[6]));

  rse_crossing_watch #(.WIDTH(43), .NAME("u_host_regs.{write_xq, word_xq, wdata_xq}"), .RULE(ON_REG_EDGE)) u_host_access (
    .clk_dfi, .value({`RSE_DUT.u_host_regs.write_xq, `RSE_DUT.u_host_regs.word_xq, `RSE_DUT.u_host_regs.wdata_xq}),
    .armed(steady), .host_rose, .reg_rose, .judged(judged[7]));

  // CLK_HOST TO CLK_REG, LAUNCHED WITH PHASE_REG_HOST
  rse_crossing_watch #(.NAME("u_clkgen.host_reset_for_reg_xq"), .RULE(ON_REG_EDGE)) u_host_reset_reg (
    .clk_dfi, .value(`RSE_DUT.u_clkgen.host_reset_for_reg_xq), .armed(steady), .host_rose, .reg_rose, .judged(judged[8]));

  // CLK_DFI TO CLK_HOST, LAUNCHED BETWEEN CLK_HOST EDGES
  rse_crossing_watch #(.WIDTH(2), .NAME("u_clkgen.{host_hold_xq, phase_reg_host_xq}"), .RULE(OFF_HOST_EDGE)) u_host_hold (
    .clk_dfi, .value({`RSE_DUT.u_clkgen.host_hold_xq, `RSE_DUT.u_clkgen.phase_reg_host_xq}),
    .armed(steady), .host_rose, .reg_rose, .judged(judged[9]));

  rse_crossing_watch #(.WIDTH(4), .NAME("u_dfi*.credit_return_xq"), .RULE(OFF_HOST_EDGE)) u_credit (
    .clk_dfi, .value({`RSE_DUT.u_dfi0.credit_return_xq, `RSE_DUT.u_dfi1.credit_return_xq}),
    .armed(dfi_armed), .host_rose, .reg_rose, .judged(judged[10]));

  rse_crossing_watch #(.WIDTH(8), .NAME("u_dfi*.u_gearbox.{ret_valid_xq, wrg_valid_xq, stage_req_valid_xq, dfi_idle_xq}"),
                       .RULE(OFF_HOST_EDGE)) u_gearbox_valid (
    .clk_dfi,
    .value({`RSE_DUT.u_dfi0.u_gearbox.ret_valid_xq, `RSE_DUT.u_dfi0.u_gearbox.wrg_valid_xq,
            `RSE_DUT.u_dfi0.u_gearbox.stage_req_valid_xq, `RSE_DUT.u_dfi0.u_gearbox.dfi_idle_xq,
            `RSE_DUT.u_dfi1.u_gearbox.ret_valid_xq, `RSE_DUT.u_dfi1.u_gearbox.wrg_valid_xq,
            `RSE_DUT.u_dfi1.u_gearbox.stage_req_valid_xq, `RSE_DUT.u_dfi1.u_gearbox.dfi_idle_xq}),
    .armed(dfi_armed), .host_rose, .reg_rose, .judged(judged[11]));

  rse_crossing_watch #(.WIDTH(2 * (TAG_BITS + 640 + 12)),
                       .NAME("u_dfi*.u_gearbox.{ret_tag_xq, ret_line_xq, wrg_entry_xq, stage_req_entry_xq}"),
                       .RULE(OFF_HOST_EDGE)) u_gearbox_data (
    .clk_dfi,
    .value({`RSE_DUT.u_dfi0.u_gearbox.ret_tag_xq, `RSE_DUT.u_dfi0.u_gearbox.ret_line_xq,
            `RSE_DUT.u_dfi0.u_gearbox.wrg_entry_xq, `RSE_DUT.u_dfi0.u_gearbox.stage_req_entry_xq,
            `RSE_DUT.u_dfi1.u_gearbox.ret_tag_xq, `RSE_DUT.u_dfi1.u_gearbox.ret_line_xq,
            `RSE_DUT.u_dfi1.u_gearbox.wrg_entry_xq, `RSE_DUT.u_dfi1.u_gearbox.stage_req_entry_xq}),
    .armed(steady), .host_rose, .reg_rose, .judged(judged[12]));

  // CLK_DFI TO CLK_REG, LAUNCHED WITH LAUNCH_REG
  rse_crossing_watch #(.WIDTH(2), .NAME("u_clkgen.{reg_hold_xq, dfi_reset_for_reg_xq}"), .RULE(BEFORE_REG_EDGE)) u_reg_hold (
    .clk_dfi, .value({`RSE_DUT.u_clkgen.reg_hold_xq, `RSE_DUT.u_clkgen.dfi_reset_for_reg_xq}),
    .armed(steady), .host_rose, .reg_rose, .judged(judged[13]));

  rse_crossing_watch #(.NAME("u_dfi_regs.rsp_done_xq"), .RULE(BEFORE_REG_EDGE)) u_dfi_done (
    .clk_dfi, .value(`RSE_DUT.u_dfi_regs.rsp_done_xq), .armed(dfi_armed), .host_rose, .reg_rose, .judged(judged[14]));

  rse_crossing_watch #(.WIDTH(32), .NAME("u_dfi_regs.rsp_rdata_xq"), .RULE(BEFORE_REG_EDGE)) u_dfi_rdata (
    .clk_dfi, .value(`RSE_DUT.u_dfi_regs.rsp_rdata_xq), .armed(steady), .host_rose, .reg_rose, .judged(judged[15]));

  // CLK_DFI TO CLK_HOST CAPTURES
  // No exception covers these and their launches are watched above, so only their clock is checked
  rse_crossing_watch #(.WIDTH(2 + 2 + 2 + 2 + 2 + 6 + 2 + 12 + 2 + 12), .NAME("clk_host capture of a clk_dfi launch"),
                       .RULE(ON_HOST_EDGE)) u_host_capture (
    .clk_dfi,
    .value({`RSE_DUT.u_host_port.dfi_idle_xq, `RSE_DUT.g_merge[0].u_merge.credit_return_xq,
            `RSE_DUT.g_merge[1].u_merge.credit_return_xq, `RSE_DUT.u_return.ret_pending_xq,
            `RSE_DUT.u_return.announce_valid_xq, `RSE_DUT.u_return.announce_entry_xq,
            `RSE_DUT.u_write_stage.req_pending_xq, `RSE_DUT.u_write_stage.req_entry_xq,
            `RSE_DUT.u_write_stage.free_pending_xq, `RSE_DUT.u_write_stage.free_entry_xq}),
    .armed(host_armed), .host_rose, .reg_rose, .judged(judged[16]));

  rse_crossing_watch #(.WIDTH(2 * (LOCATION_BITS + 640)), .NAME("u_return.{g_capture[*].location_xq, skid_line_xq, r1_line_xq}"),
                       .RULE(ON_HOST_EDGE)) u_return_capture (
    .clk_dfi,
    .value({`RSE_DUT.u_return.g_capture[0].location_xq, `RSE_DUT.u_return.g_capture[1].location_xq,
            `RSE_DUT.u_return.skid_line_xq, `RSE_DUT.u_return.r1_line_xq}),
    .armed(steady), .host_rose, .reg_rose, .judged(judged[17]));

  final begin
    int total;
    total = 0;
    foreach (judged[k]) total += judged[k];
    if ($test$plusargs("crossing_counts")) $display("crossing checks: %0d register changes judged", total);
  end

`undef RSE_DUT

endmodule

bind salatiga_rse_tb rse_crossing_checks u_crossing_checks ();
