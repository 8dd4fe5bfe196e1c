// Register target of the clk_dfi domain, addresses 0x0000 to 0x0FFF.
module rse_dfi_regs
  import rse_dfi_pkg::*;
(
  input  logic clk_dfi,
  input  logic rst_dfi,
  input  logic phase_reg,
  input  logic launch_reg,
  input  logic scan_en,

  // register bus from the clk_reg front end
  input  logic rbus_valid,
  input  logic rbus_write,
  input  logic [15:0] rbus_addr,
  input  logic [31:0] rbus_wdata,
  output logic rsp_done,
  output logic [31:0] rsp_rdata,

  // subchannels
  output dfi_timing_t timing,
  input  logic [1:0][4:0] occupancy,
  input  logic [1:0][1:0][3:0] postponed,      // [subchannel][rank]
  input  logic [1:0] data_missing
);

  // Word addresses, bits [11:2]
  localparam logic [9:0] DFI_STATUS = 10'h000;
  localparam logic [9:0] TIMING0 = 10'h004;
  localparam logic [9:0] TIMING1 = 10'h005;
  localparam logic [9:0] TIMING2 = 10'h006;
  localparam logic [9:0] TIMING3 = 10'h007;
  localparam logic [9:0] TIMING4 = 10'h008;
  localparam logic [9:0] REFRESH0 = 10'h009;
  localparam logic [9:0] REFRESH1 = 10'h00a;
  localparam logic [9:0] SC0_STATUS = 10'h010;
  localparam logic [9:0] SC1_STATUS = 10'h011;

  // DDR5-4400 in clk_dfi cycles
  localparam logic [31:0] TIMING0_RESET = 32'h0924_1212;
  localparam logic [31:0] TIMING1_RESET = 32'h1606_0436;
  localparam logic [31:0] TIMING2_RESET = 32'h0610_0604;
  localparam logic [31:0] TIMING3_RESET = 32'h1205_2018;
  localparam logic [31:0] TIMING4_RESET = 32'h040e_0f11;
  localparam logic [31:0] REFRESH0_RESET = 32'h0145_0861;
  localparam logic [31:0] REFRESH1_RESET = 32'h2103_008f;

  // Implemented bits. The tRFC fields hold 10 bits and the DRAM spacings 6 bits.
  localparam logic [31:0] TIMING0_BITS = 32'h3f3f_3f3f;
  localparam logic [31:0] TIMING1_BITS = 32'h3f3f_3f3f;
  localparam logic [31:0] TIMING2_BITS = 32'h3f3f_3f3f;
  localparam logic [31:0] TIMING3_BITS = 32'hff3f_3f3f;
  localparam logic [31:0] TIMING4_BITS = 32'h3fff_ffff;
  localparam logic [31:0] REFRESH0_BITS = 32'h03ff_ffff;
  localparam logic [31:0] REFRESH1_BITS = 32'h3f03_03ff;

  // The spacings load 6-bit timers. A write above 63 stores 63, so that a read
  // shows the value in use.
  localparam logic [3:0] TIMING0_CLAMP = 4'b1111;
  localparam logic [3:0] TIMING1_CLAMP = 4'b1111;
  localparam logic [3:0] TIMING2_CLAMP = 4'b1111;
  localparam logic [3:0] TIMING3_CLAMP = 4'b0111;
  localparam logic [3:0] TIMING4_CLAMP = 4'b1000;
  localparam logic [3:0] REFRESH1_CLAMP = 4'b1000;

  function automatic logic [31:0] clamp_bytes(input logic [31:0] data, input logic [3:0] clamp);
    logic [31:0] result;
    result = data;
    for (int k = 0; k < 4; k++) begin
      if (clamp[k] & (|data[8*k+6+:2])) begin
        result[8*k+:8] = 8'd63;
      end
    end
    return result;
  endfunction

  // BUS CAPTURE
  logic request_xq;
  logic write_xq;
  logic [9:0] word_xq;
  logic [31:0] wdata_xq;
  logic capture_clk;
  logic captured;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      request_xq <= 1'b0;
      captured <= 1'b0;
    end else begin
      captured <= phase_reg;
      if (phase_reg) begin
        request_xq <= rbus_valid & (rbus_addr[15:12] == 4'h0);
      end
    end
  end

  rse_clock_gate u_capture_gate (
    .clk(clk_dfi),
    .enable(phase_reg & rbus_valid),
    .test_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_xq <= rbus_write;
    word_xq <= rbus_addr[11:2];
    wdata_xq <= rbus_wdata;
  end

  // ACCESS
  // The captured request holds for one clk_reg cycle and is acted on in its
  // first clk_dfi cycle.
  logic start;
  logic write;

  assign start = request_xq & captured;
  assign write = start & write_xq;

  // TIMING REGISTERS
  localparam int REGISTERS = 7;
  localparam logic [REGISTERS-1:0][9:0] REGISTER_WORD = {REFRESH1, REFRESH0, TIMING4, TIMING3, TIMING2, TIMING1,
                                                         TIMING0};
  localparam logic [REGISTERS-1:0][31:0] REGISTER_RESET = {REFRESH1_RESET, REFRESH0_RESET, TIMING4_RESET,
                                                           TIMING3_RESET, TIMING2_RESET, TIMING1_RESET,
                                                           TIMING0_RESET};
  localparam logic [REGISTERS-1:0][31:0] REGISTER_BITS = {REFRESH1_BITS, REFRESH0_BITS, TIMING4_BITS, TIMING3_BITS,
                                                          TIMING2_BITS, TIMING1_BITS, TIMING0_BITS};
  localparam logic [REGISTERS-1:0][3:0] REGISTER_CLAMP = {REFRESH1_CLAMP, 4'b0000, TIMING4_CLAMP, TIMING3_CLAMP,
                                                          TIMING2_CLAMP, TIMING1_CLAMP, TIMING0_CLAMP};

  logic [REGISTERS-1:0][31:0] value;

  for (genvar i = 0; i < REGISTERS; i++) begin : g_register
    logic register_clk;

    rse_clock_gate u_gate (
      .clk(clk_dfi),
      .enable(rst_dfi | (write & (word_xq == REGISTER_WORD[i]))),
      .test_en(scan_en),
      .gclk(register_clk)
    );

    logic [31:0] written;

    assign written = clamp_bytes(wdata_xq, REGISTER_CLAMP[i]) & REGISTER_BITS[i];

    // Bits that are 0 at reset and never written have no flop
    for (genvar b = 0; b < 32; b++) begin : g_bit
      if (REGISTER_BITS[i][b] | REGISTER_RESET[i][b]) begin : g_stored
        logic stored;

        always_ff @(posedge register_clk) begin
          if (rst_dfi) begin
            stored <= REGISTER_RESET[i][b];
          end else begin
            stored <= written[b];
          end
        end

        assign value[i][b] = stored;
      end else begin : g_unused
        assign value[i][b] = 1'b0;
      end
    end
  end

  assign timing.trcd = value[0][5:0];
  assign timing.trp = value[0][13:8];
  assign timing.tras = value[0][21:16];
  assign timing.trtp = value[0][29:24];
  assign timing.twrpre = value[1][5:0];
  assign timing.tccd_s = value[1][13:8];
  assign timing.tccd_l = value[1][21:16];
  assign timing.tccd_l_wr = value[1][29:24];
  assign timing.trrd_s = value[2][5:0];
  assign timing.trrd_l = value[2][13:8];
  assign timing.tfaw = value[2][21:16];
  assign timing.trtw = value[2][29:24];
  assign timing.twtr_s = value[3][5:0];
  assign timing.twtr_l = value[3][13:8];
  assign timing.trank = value[3][21:16];
  assign timing.rddata_en = value[4][15:8];
  assign timing.wrlat = value[4][23:16];
  assign timing.tccd_burst = value[4][29:24];
  assign timing.trefi = value[5][15:0];
  assign timing.trfc1 = value[5][25:16];
  assign timing.trfcsb = value[6][9:0];
  assign timing.same_bank = value[6][16];
  assign timing.refresh_enable = value[6][17];
  assign timing.trefsbrd = value[6][29:24];

  // STATUS
  logic [1:0] missing;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      missing <= '0;
    end else begin
      missing <= data_missing | (missing & ~({2{write & (word_xq == DFI_STATUS)}} & wdata_xq[1:0]));
    end
  end

  // RESPONSE
  logic pending;
  logic [31:0] read_data;
  logic rsp_done_xq;
  logic [31:0] rsp_rdata_xq;

  always_comb begin
    read_data = '0;
    case (word_xq)
      DFI_STATUS: read_data = {30'd0, missing};
      TIMING0: read_data = value[0];
      TIMING1: read_data = value[1];
      TIMING2: read_data = value[2];
      TIMING3: read_data = value[3];
      TIMING4: read_data = value[4];
      REFRESH0: read_data = value[5];
      REFRESH1: read_data = value[6];
      SC0_STATUS: read_data = {16'd0, postponed[0][1], postponed[0][0], 3'd0, occupancy[0]};
      SC1_STATUS: read_data = {16'd0, postponed[1][1], postponed[1][0], 3'd0, occupancy[1]};
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      pending <= 1'b0;
      rsp_done_xq <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (launch_reg) begin
      pending <= 1'b0;
      rsp_done_xq <= pending;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (launch_reg & pending & ~write_xq) begin
      rsp_rdata_xq <= read_data;
    end else if (launch_reg & pending) begin
      rsp_rdata_xq <= '0;
    end
  end

  assign rsp_done = rsp_done_xq;
  assign rsp_rdata = rsp_rdata_xq;

endmodule
