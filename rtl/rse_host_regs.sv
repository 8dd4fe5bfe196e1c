// Register target of the clk_host domain, addresses 0x1000 to 0x1FFF.
module rse_host_regs #(
  parameter int MERGE_ENTRIES = 64
) (
  input  logic clk_host,
  input  logic rst_host,
  input  logic scan_en,
  input  logic phase_reg_host,

  // register bus from the clk_reg front end
  input  logic rbus_valid,
  input  logic rbus_write,
  input  logic [15:0] rbus_addr,
  input  logic [31:0] rbus_wdata,
  output logic rsp_done,
  output logic [31:0] rsp_rdata,
  output logic irq,

  // merge buffers
  output logic [6:0] occupancy_limit,
  output logic [7:0] urgent_age,
  output logic [2:0] scrub_reserve,
  output logic [1:0] bank_rows,
  input  logic [1:0][6:0] occupancy,

  // scrubber
  output logic scrub_enable,
  output logic auto_mark,
  output logic [23:0] scrub_interval,
  input  logic [30:0] scrub_position,

  // return path status
  input  logic [15:0] corrected_count,
  input  logic [15:0] uncorrectable_count,
  input  logic [1:0] uncorrectable_event,
  input  logic [1:0] log_overflow_event,
  input  logic [1:0][7:0] log_head,
  input  logic [1:0][8:0] log_count,

  // log and mark macros
  output logic log_read_valid,
  output logic log_read_sc,
  output logic [7:0] log_read_index,
  input  logic log_read_done,
  input  logic [63:0] log_read_data,
  output logic mark_access_valid,
  output logic mark_access_write,
  output logic mark_access_sc,
  output logic [7:0] mark_access_index,
  output logic [4:0] mark_access_wdata,        // {valid, device}
  input  logic mark_access_done,
  input  logic [4:0] mark_access_rdata
);

  // Word addresses, bits [11:2]
  localparam logic [9:0] MERGE_CTRL = 10'h000;
  localparam logic [9:0] MERGE_STATUS = 10'h001;
  localparam logic [9:0] SCRUB_CTRL = 10'h004;
  localparam logic [9:0] SCRUB_POS = 10'h005;
  localparam logic [9:0] ERR_STATUS = 10'h008;
  localparam logic [9:0] IRQ_ENABLE = 10'h009;
  localparam logic [9:0] ERR_COUNT = 10'h00a;
  localparam logic [9:0] LOG_HEAD0 = 10'h00c;
  localparam logic [9:0] LOG_HEAD1 = 10'h00d;
  localparam logic [9:0] LOG_INDEX = 10'h010;
  localparam logic [9:0] LOG_DATA_LO = 10'h011;
  localparam logic [9:0] LOG_DATA_HI = 10'h012;
  localparam logic [9:0] MARK_INDEX = 10'h014;
  localparam logic [9:0] MARK_DATA = 10'h015;

  localparam logic [6:0] LIMIT_RESET = 7'(MERGE_ENTRIES - 2);

  // BUS CAPTURE
  logic request_xq;
  logic write_xq;
  logic [9:0] word_xq;
  logic [31:0] wdata_xq;
  logic capture_clk;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      request_xq <= 1'b0;
    end else if (phase_reg_host) begin
      request_xq <= rbus_valid & (rbus_addr[15:12] == 4'h1);
    end
  end

  rse_clock_gate u_capture_gate (
    .clk(clk_host),
    .enable(phase_reg_host & rbus_valid),
    .test_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_xq <= rbus_write;
    word_xq <= rbus_addr[11:2];
    wdata_xq <= rbus_wdata;
  end

  // ACCESS
  // The captured request stays for one clk_reg cycle, and the access is done
  // in its first clk_host cycle, which is never a phase_reg_host cycle.
  logic start;
  logic write;
  logic finish;

  assign start = request_xq & ~phase_reg_host;
  assign write = start & write_xq;

  // MERGE_CTRL
  logic merge_ctrl_clk;

  rse_clock_gate u_merge_ctrl_gate (
    .clk(clk_host),
    .enable(rst_host | (write & (word_xq == MERGE_CTRL))),
    .test_en(scan_en),
    .gclk(merge_ctrl_clk)
  );

  always_ff @(posedge merge_ctrl_clk) begin
    if (rst_host) begin
      occupancy_limit <= LIMIT_RESET;
      urgent_age <= 8'd192;
      scrub_reserve <= 3'd2;
      bank_rows <= 2'd1;
    end else begin
      occupancy_limit <= wdata_xq[6:0];
      urgent_age <= wdata_xq[15:8];
      scrub_reserve <= wdata_xq[18:16];
      bank_rows <= wdata_xq[20:19];
    end
  end

  // SCRUB_CTRL
  logic scrub_ctrl_clk;

  rse_clock_gate u_scrub_ctrl_gate (
    .clk(clk_host),
    .enable(rst_host | (write & (word_xq == SCRUB_CTRL))),
    .test_en(scan_en),
    .gclk(scrub_ctrl_clk)
  );

  always_ff @(posedge scrub_ctrl_clk) begin
    if (rst_host) begin
      scrub_enable <= 1'b0;
      auto_mark <= 1'b0;
      scrub_interval <= 24'd4096;
    end else begin
      scrub_enable <= wdata_xq[0];
      auto_mark <= wdata_xq[1];
      scrub_interval <= wdata_xq[31:8];
    end
  end

  // ERROR STATUS AND INTERRUPT
  // A new event wins over a clear in the same cycle.
  logic [3:0] err_status;
  logic [3:0] irq_enable;
  logic [3:0] status_clear;

  assign status_clear = (write && word_xq == ERR_STATUS) ? wdata_xq[3:0] : 4'b0000;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      err_status <= '0;
      irq_enable <= 4'b0011;
    end else begin
      err_status <= (err_status & ~status_clear) | {log_overflow_event, uncorrectable_event};
      if (write && word_xq == IRQ_ENABLE) begin
        irq_enable <= wdata_xq[3:0];
      end
    end
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      irq <= 1'b0;
    end else if (phase_reg_host) begin
      irq <= |(err_status & irq_enable);
    end
  end

  // LOG READ
  logic log_start;
  logic [63:0] log_data;
  logic log_data_clk;

  assign log_start = write && word_xq == LOG_INDEX;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      log_read_valid <= 1'b0;
      log_read_sc <= 1'b0;
      log_read_index <= '0;
    end else begin
      if (log_start) begin
        log_read_valid <= 1'b1;
        log_read_sc <= wdata_xq[8];
        log_read_index <= wdata_xq[7:0];
      end else if (log_read_done) begin
        log_read_valid <= 1'b0;
      end
    end
  end

  rse_clock_gate u_log_data_gate (
    .clk(clk_host),
    .enable(log_read_done),
    .test_en(scan_en),
    .gclk(log_data_clk)
  );

  always_ff @(posedge log_data_clk) begin
    log_data <= log_read_data;
  end

  // MARK ACCESS
  logic mark_start;
  logic mark_valid;
  logic [3:0] mark_device;

  assign mark_start = write && (word_xq == MARK_INDEX || word_xq == MARK_DATA);

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      mark_access_valid <= 1'b0;
      mark_access_write <= 1'b0;
      mark_access_sc <= 1'b0;
      mark_access_index <= '0;
    end else begin
      if (mark_start) begin
        mark_access_valid <= 1'b1;
        mark_access_write <= word_xq == MARK_DATA;
      end else if (mark_access_done) begin
        mark_access_valid <= 1'b0;
      end
      if (write && word_xq == MARK_INDEX) begin
        mark_access_sc <= wdata_xq[8];
        mark_access_index <= wdata_xq[7:0];
      end
    end
  end

  assign mark_access_wdata = {wdata_xq[31], wdata_xq[3:0]};

  always_ff @(posedge clk_host) begin
    if (mark_access_done) begin
      {mark_valid, mark_device} <= mark_access_write ? mark_access_wdata : mark_access_rdata;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    case (word_xq)
      MERGE_CTRL: read_data = {11'b0, bank_rows, scrub_reserve, urgent_age, 1'b0, occupancy_limit};
      MERGE_STATUS: read_data = {17'b0, occupancy[1], 1'b0, occupancy[0]};
      SCRUB_CTRL: read_data = {scrub_interval, 6'b0, auto_mark, scrub_enable};
      SCRUB_POS: read_data = {1'b0, scrub_position};
      ERR_STATUS: read_data = {28'b0, err_status};
      IRQ_ENABLE: read_data = {28'b0, irq_enable};
      ERR_COUNT: read_data = {uncorrectable_count, corrected_count};
      LOG_HEAD0: read_data = {15'b0, log_count[0], log_head[0]};
      LOG_HEAD1: read_data = {15'b0, log_count[1], log_head[1]};
      LOG_INDEX: read_data = {23'b0, log_read_sc, log_read_index};
      LOG_DATA_LO: read_data = log_data[31:0];
      LOG_DATA_HI: read_data = log_data[63:32];
      MARK_INDEX: read_data = {23'b0, mark_access_sc, mark_access_index};
      MARK_DATA: read_data = {mark_valid, 27'b0, mark_device};
      default: read_data = 32'b0;
    endcase
  end

  // RESPONSE
  // rsp_done and rsp_rdata change only at clk_reg edges, and rsp_done stays
  // high for exactly one clk_reg cycle.
  logic response_pending;
  logic response_clk;

  assign finish = (start & ~log_start & ~mark_start) | log_read_done | mark_access_done;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      response_pending <= 1'b0;
      rsp_done <= 1'b0;
    end else begin
      if (phase_reg_host) begin
        rsp_done <= response_pending;
      end
      if (phase_reg_host & response_pending) begin
        response_pending <= 1'b0;
      end else if (finish) begin
        response_pending <= 1'b1;
      end
    end
  end

  rse_clock_gate u_response_gate (
    .clk(clk_host),
    .enable(phase_reg_host & response_pending),
    .test_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata <= read_data;
  end

endmodule
