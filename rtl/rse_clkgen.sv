// Clock divider, clock muxes, phase enables and reset control.
module rse_clkgen (
  input  logic clk_dfi_pin,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_dfi_n,
  input  logic rst_host_n,
  input  logic rst_reg_n,
  output logic clk_dfi,
  output logic clk_host,
  output logic clk_reg,
  output logic phase_host,                      // clk_dfi cycle ends on a clk_host edge
  output logic phase_reg,                       // clk_dfi cycle ends on a clk_reg edge
  output logic launch_reg,                      // clk_dfi cycle ends one cycle before a clk_reg edge
  output logic phase_reg_host,                  // clk_host cycle ends on a clk_reg edge
  output logic rst_dfi,
  output logic rst_host,
  output logic rst_host_next,                   // rst_host at the next clk_host edge
  output logic rst_reg,
  output logic host_rst_dfi,
  output logic dfi_in_reset_reg,
  output logic host_in_reset_reg,
  output logic phase_host_out,
  output logic phase_reg_out
);

  localparam int HOLD_CYCLES = 32;

  // ROOT CLOCK
  logic root_clk;
  logic div_host_q;
  logic div_reg_q;

  rse_clock_mux u_mux_dfi (
    .func_clk(clk_dfi_pin),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(root_clk)
  );

  // The tree root waits as long as a divider flop takes, so all three trees start level
  rse_clock_delay u_root_delay (
    .clk_in(root_clk),
    .clk_out(clk_dfi)
  );

  rse_clock_mux u_mux_host (
    .func_clk(div_host_q),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_host)
  );

  rse_clock_mux u_mux_reg (
    .func_clk(div_reg_q),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(clk_reg)
  );

  // CLK_DFI RESET SYNCHRONIZER
  logic dfi_released;
  logic dfi_released_q;
  logic release_clear;

  rse_sync2 u_sync_dfi (
    .clk(clk_dfi),
    .d(rst_dfi_n),
    .q(dfi_released)
  );

  always_ff @(posedge clk_dfi) begin
    dfi_released_q <= dfi_released;
  end

  // The counter is cleared on the release rather than at entry, because only the release follows a
  // known state after power-up; host and register domains are still held in reset at that time.
  assign release_clear = dfi_released & ~dfi_released_q;

  // DIVIDER
  // State {div_reg_q, div_host_q} runs 11, 10, 01, 00, so clk_host rises on every second root edge
  // and clk_reg on every fourth, both on the edge that enters state 11.
  always_ff @(posedge root_clk) begin
    if (release_clear) begin
      div_host_q <= 1'b1;
      div_reg_q <= 1'b1;
    end else begin
      div_host_q <= ~div_host_q;
      div_reg_q <= div_reg_q ^ ~div_host_q;
    end
  end

  // PHASES
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic phase_host_q;
  logic phase_reg_q;
  logic launch_reg_q;
  logic phase_reg_host_xq;
  logic phase_host_out_q;
  logic phase_reg_out_q;

  assign count_next = release_clear ? 2'd0 : count_q + 2'd1;

  always_ff @(posedge clk_dfi) begin
    count_q <= count_next;
    phase_host_q <= count_next[0];
    phase_reg_q <= count_next == 2'd3;
    launch_reg_q <= count_next == 2'd2;
    phase_host_out_q <= count_next[0];
    phase_reg_out_q <= count_next == 2'd3;
  end

  // Changes only between clk_host edges, so clk_host registers sample it settled
  always_ff @(posedge clk_dfi) begin
    if (count_next[0]) phase_reg_host_xq <= count_next[1];
  end

  assign phase_host = phase_host_q;
  assign phase_reg = phase_reg_q;
  assign launch_reg = launch_reg_q;
  assign phase_reg_host = phase_reg_host_xq;
  assign phase_host_out = phase_host_out_q;
  assign phase_reg_out = phase_reg_out_q;

  // CLK_DFI DOMAIN RESET
  logic rst_dfi_q;
  logic [5:0] hold_count_q;
  logic hold_active;
  logic host_hold_xq;
  logic reg_hold_xq;
  logic dfi_reset_for_reg_xq;
  logic host_reset_dfi_xq;

  // Settle count after the clear
  logic [3:0] settle_q;

  always_ff @(posedge clk_dfi) begin
    if (release_clear) settle_q <= 4'd0;
    else if (settle_q != 4'd15) settle_q <= settle_q + 4'd1;
  end

  // The clk_dfi domain waits for three clk_reg edges after the clear, so that the register bus it
  // samples has left its own reset; after power-up that bus is unknown until then.
  always_ff @(posedge clk_dfi) begin
    if (!dfi_released) rst_dfi_q <= 1'b1;
    else if (dfi_released_q && settle_q >= 4'd12 && count_next == 2'd3) rst_dfi_q <= 1'b0;
  end

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi_q) hold_count_q <= 6'(HOLD_CYCLES);
    else if (hold_count_q != 6'd0) hold_count_q <= hold_count_q - 6'd1;
  end

  assign hold_active = rst_dfi_q | (hold_count_q != 6'd0);

  // Hold towards the divided domains
  always_ff @(posedge clk_dfi) begin
    if (!phase_host_q) host_hold_xq <= hold_active;
  end

  always_ff @(posedge clk_dfi) begin
    if (launch_reg_q) reg_hold_xq <= hold_active;
  end

  always_ff @(posedge clk_dfi) begin
    if (launch_reg_q) dfi_reset_for_reg_xq <= rst_dfi_q;
  end

  // CLK_HOST DOMAIN RESET
  logic host_released;
  logic rst_host_q;
  logic host_reset_for_reg_xq;

  rse_sync2 u_sync_host (
    .clk(clk_host),
    .d(rst_host_n),
    .q(host_released)
  );

  // Released only on an edge that is not a clk_reg edge, so the first active edge is one
  logic rst_host_d;

  assign rst_host_d = !host_released || host_hold_xq || (rst_host_q && phase_reg_host_xq);

  always_ff @(posedge clk_host) begin
    rst_host_q <= rst_host_d;
  end

  always_ff @(posedge clk_host) begin
    if (phase_reg_host_xq) host_reset_for_reg_xq <= rst_host_q;
  end

  always_ff @(posedge clk_dfi) begin
    if (phase_host_q) host_reset_dfi_xq <= rst_host_q;
  end

  // CLK_REG DOMAIN RESET
  logic reg_released;
  logic rst_reg_q;

  rse_sync2 u_sync_reg (
    .clk(clk_reg),
    .d(rst_reg_n),
    .q(reg_released)
  );

  always_ff @(posedge clk_reg) begin
    rst_reg_q <= ~reg_released | reg_hold_xq;
  end

  // Resets are held inactive while shifting
  assign rst_dfi = rst_dfi_q & ~test_mode;
  assign rst_host = rst_host_q & ~test_mode;
  assign rst_host_next = rst_host_d & ~test_mode;
  assign rst_reg = rst_reg_q & ~test_mode;
  assign host_rst_dfi = host_reset_dfi_xq & ~test_mode;
  assign dfi_in_reset_reg = dfi_reset_for_reg_xq;
  assign host_in_reset_reg = host_reset_for_reg_xq;

endmodule
