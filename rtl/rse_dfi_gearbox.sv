// Read and write data of one subchannel between 160-bit DFI beats and 640-bit lines.
module rse_dfi_gearbox
  import rse_pkg::*;
  import rse_dfi_pkg::*;
(
  input  logic clk_dfi,
  input  logic rst_dfi,
  input  logic host_rst_dfi,
  input  logic phase_host,
  input  logic scan_en,
  input  dfi_timing_t timing,
  input  slot_cmd_t grant,                     // command on the DFI outputs this cycle

  // DFI data, registered at the pins
  input  logic [159:0] rddata,
  input  logic [1:0] rddata_valid,
  output logic rddata_en_next,
  output logic wrdata_en_next,
  output logic [159:0] wrdata_next,

  // clk_host side
  output logic ret_valid,
  output line_req_t ret_tag,
  output logic [639:0] ret_line,
  output logic wrg_valid,
  output logic [5:0] wrg_entry,
  output logic stage_req_valid,
  output logic [5:0] stage_req_entry,
  input  logic wd_valid,
  input  logic [639:0] wd_line,
  output logic dfi_idle,

  // write staging towards the command queue
  input  logic fetch_valid,                    // oldest queued WR whose line is not fetched
  input  logic [5:0] fetch_entry,
  output logic fetch_take,
  output logic write_early,                    // lines are fetched before their WR
  output logic write_ok,                       // a WR picked now may be granted

  // slot state and status
  output logic rd_full,
  output logic data_missing
);

  localparam int ORDER_DEPTH = 8;

  // Every even beat carries check symbols 0x01 on devices 8 and 9
  localparam logic [159:0] POISON_BEATS = {40'h0, 40'h11_0000_0000, 40'h0, 40'h11_0000_0000};

  logic grant_rd;
  logic grant_wr;

  assign grant_rd = grant.valid & (grant.cmd == CMD_RD);
  assign grant_wr = grant.valid & (grant.cmd == CMD_WR) & (grant.source == SOURCE_ENGINE);

  // READ DATA ENABLE
  logic [31:0] rd_pipe;
  logic [1:0] rd_burst;
  logic rd_start;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      rd_pipe <= '0;
      rd_burst <= '0;
    end else begin
      rd_pipe <= {rd_pipe[30:0], grant_rd};
      rd_burst <= rd_start ? 2'd3 : rd_burst - 2'(rd_burst != 2'd0);
    end
  end

  assign rd_start = rd_pipe[5'(timing.rddata_en - 8'd2)];
  assign rddata_en_next = rd_start | (rd_burst != 2'd0);

  // READ ORDER
  // Host reads are kept for order only. A host-domain reset marks every
  // engine read in flight as dropped.
  line_req_t [ORDER_DEPTH-1:0] order_tag;
  logic [ORDER_DEPTH-1:0] order_drop;
  logic [2:0] order_head;
  logic [2:0] order_tail;
  logic [3:0] order_count;
  logic order_pop;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      order_head <= order_head + 3'(order_pop);
      order_tail <= order_tail + 3'(grant_rd);
      order_count <= order_count + 4'(grant_rd) - 4'(order_pop);
    end
  end

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    logic push;
    logic order_clk;

    assign push = grant_rd & (order_tail == 3'(i));

    rse_clock_gate u_order_gate (
      .clk(clk_dfi),
      .enable(push),
      .test_en(scan_en),
      .gclk(order_clk)
    );

    line_req_t tag;

    always_ff @(posedge order_clk) begin
      tag <= grant.request;
    end

    assign order_tag[i] = tag;

    always_ff @(posedge clk_dfi) begin
      if (rst_dfi) begin
        order_drop[i] <= 1'b1;
      end else if (push) begin
        order_drop[i] <= host_rst_dfi | (grant.request.kind == LREQ_HOST_RD);
      end else if (host_rst_dfi | (order_pop & (order_head == 3'(i)))) begin
        order_drop[i] <= 1'b1;
      end
    end
  end

  // One more RD can be on the bus before this reaches the arbiter.
  assign rd_full = order_count >= 4'(ORDER_DEPTH - 1);

  // READ ASSEMBLY
  logic [159:0] beat_word [3];
  logic [1:0] beat;
  logic last_beat;
  logic beat_valid;
  logic [159:0] last_word;

  assign beat_valid = |rddata_valid;
  assign last_beat = beat_valid & (beat == 2'd3);

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      beat <= '0;
    end else if (beat_valid) begin
      beat <= beat + 2'd1;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_beat
    logic word_clk;

    rse_clock_gate u_word_gate (
      .clk(clk_dfi),
      .enable(beat_valid & (beat == 2'(w))),
      .test_en(scan_en),
      .gclk(word_clk)
    );

    logic [159:0] word;

    always_ff @(posedge word_clk) begin
      word <= rddata;
    end

    if (w < 3) begin : g_held
      assign beat_word[w] = word;
    end else begin : g_last
      assign last_word = word;
    end
  end

  // RETURN LAUNCH
  // A return is launched on a clk_dfi edge that is not a clk_host edge. When
  // the last beat arrives in a cycle that ends on a clk_host edge, the launch
  // waits one cycle and takes the last beat from its word register. The next
  // burst can overwrite the first word only on that same edge.
  logic launch_wait;
  logic launch;
  logic launch_clk;
  logic ret_valid_xq;
  line_req_t ret_tag_xq;
  logic [639:0] ret_line_xq;
  logic return_keep;

  assign launch = (last_beat | launch_wait) & ~phase_host;
  assign order_pop = launch & (order_count != 4'd0);
  assign return_keep = order_pop & ~order_drop[order_head] & ~host_rst_dfi;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      launch_wait <= 1'b0;
    end else begin
      launch_wait <= last_beat & phase_host;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      ret_valid_xq <= 1'b0;
    end else if (~phase_host) begin
      ret_valid_xq <= return_keep;
    end
  end

  rse_clock_gate u_return_gate (
    .clk(clk_dfi),
    .enable(return_keep),
    .test_en(scan_en),
    .gclk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    ret_tag_xq <= order_tag[order_head];
    ret_line_xq <= {launch_wait ? last_word : rddata, beat_word[2], beat_word[1], beat_word[0]};
  end

  assign ret_valid = ret_valid_xq;
  assign ret_tag = ret_tag_xq;
  assign ret_line = ret_line_xq;

  // STAGING MODE
  // A line reaches its slot 8 to 11 clk_dfi cycles after its stage request. From t_wrlat 13 up
  // the request goes with the WR grant. Below that the line is fetched ahead of the WR, and the
  // WR waits until its line is staged.
  localparam logic [7:0] LATE_WRLAT = 8'd13;

  logic early_q;
  logic fetch_room;

  always_ff @(posedge clk_dfi) begin
    early_q <= timing.wrlat < LATE_WRLAT;
  end

  assign write_early = early_q;

  // WR GRANT LAUNCH
  // The grant frees the merge entry. In the late mode it also requests the stage read.
  logic wrg_hold;
  logic [5:0] wrg_hold_entry;
  logic wrg_valid_xq;
  logic [5:0] wrg_entry_xq;
  logic stage_req_valid_xq;
  logic [5:0] stage_req_entry_xq;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      wrg_hold <= 1'b0;
      wrg_valid_xq <= 1'b0;
      stage_req_valid_xq <= 1'b0;
    end else if (~phase_host) begin
      wrg_hold <= 1'b0;
      wrg_valid_xq <= grant_wr | wrg_hold;
      stage_req_valid_xq <= early_q ? fetch_take : (grant_wr | wrg_hold);
    end else begin
      wrg_hold <= grant_wr;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (phase_host & grant_wr) begin
      wrg_hold_entry <= grant.request.entry;
    end
    if (~phase_host) begin
      wrg_entry_xq <= grant_wr ? grant.request.entry : wrg_hold_entry;
      stage_req_entry_xq <= early_q ? fetch_entry : (grant_wr ? grant.request.entry : wrg_hold_entry);
    end
  end

  assign wrg_valid = wrg_valid_xq;
  assign wrg_entry = wrg_entry_xq;
  assign stage_req_valid = stage_req_valid_xq;
  assign stage_req_entry = stage_req_entry_xq;

  // WRITE STAGING
  // Lines arrive in the order of their stage requests and fill the two slots in turn. WRs are
  // granted in the same order, in the early mode because the queue grants only its oldest WR.
  // A line whose WR was already sent poisoned is dropped on arrival, which the counters show:
  // arrived runs behind decided.
  logic [3:0] write_requested;
  logic [3:0] write_granted;
  logic [3:0] write_decided;
  logic [3:0] write_sent;
  logic [3:0] write_released;
  logic [3:0] line_arrived;
  logic [3:0] line_skip;
  logic line_behind;
  logic line_take;
  logic line_drop;
  logic line_store;
  logic [1:0] stage_valid;
  logic [1:0] stage_cancel;
  logic [1:0][639:0] stage_line_xq;
  logic decide;
  logic present;
  logic send_slot;
  logic send_poison;
  logic [2:0] send_count;
  logic send_release;
  logic send_done;
  logic [31:0] wr_pipe;

  assign line_take = phase_host & wd_valid;
  assign line_drop = line_skip != 4'd0;
  assign line_behind = 4'(line_arrived - write_decided) >= 4'd8;
  assign line_store = line_take & ~line_drop & ~line_behind;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      wr_pipe <= '0;
    end else begin
      wr_pipe <= {wr_pipe[30:0], grant_wr};
    end
  end

  assign decide = wr_pipe[5'(timing.wrlat - 8'd3)];
  assign present = stage_valid[write_decided[0]];
  assign send_release = send_count == 3'd2;
  assign send_done = send_count == 3'd1;

  // HOST RESET
  // The queue drops its WRs on a host reset, so lines fetched for WRs not yet granted are
  // cancelled: staged ones are cleared, and those still on their way are dropped as they arrive.
  // Lines of granted WRs are kept and sent. The cancel comes in the first cycle of host_rst_dfi,
  // which is never a phase_host cycle, so no line arrives in it.
  logic host_rst_q;
  logic cancel;
  logic [3:0] requested_now;
  logic [3:0] granted_now;
  logic [3:0] arrived_now;
  logic [3:0] ahead;
  logic arrived_ahead;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      host_rst_q <= 1'b0;
    end else begin
      host_rst_q <= host_rst_dfi;
    end
  end

  assign cancel = host_rst_dfi & ~host_rst_q;
  assign requested_now = write_requested + 4'(early_q ? fetch_take : grant_wr);
  assign granted_now = write_granted + 4'(grant_wr);
  assign arrived_now = line_arrived + 4'(line_take & ~line_drop);
  assign ahead = line_arrived - granted_now;
  assign arrived_ahead = cancel & (ahead != 4'd0) & ~ahead[3];

  cancel_quiet: assert property (@(posedge clk_dfi) disable iff (rst_dfi !== 1'b0) !(cancel && line_take));

  always_comb begin
    stage_cancel = '0;
    if (arrived_ahead) begin
      stage_cancel[granted_now[0]] = 1'b1;
      if (ahead != 4'd1) stage_cancel[~granted_now[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      write_requested <= '0;
      write_granted <= '0;
      write_decided <= '0;
      write_sent <= '0;
      write_released <= '0;
      line_arrived <= '0;
      line_skip <= '0;
      send_count <= '0;
    end else begin
      write_granted <= granted_now;
      write_decided <= write_decided + 4'(decide);
      write_sent <= write_sent + 4'(send_done);
      write_released <= write_released + 4'(send_release);
      if (cancel) begin
        write_requested <= granted_now;
        line_arrived <= arrived_ahead ? granted_now : line_arrived;
        line_skip <= line_skip + (requested_now - (arrived_ahead ? line_arrived : granted_now));
      end else begin
        write_requested <= requested_now;
        line_arrived <= arrived_now;
        line_skip <= line_skip - 4'(line_take & line_drop);
      end
      if (decide) begin
        send_count <= 3'd4;
      end else if (send_count != 3'd0) begin
        send_count <= send_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (decide) begin
      send_slot <= write_decided[0];
      send_poison <= ~present;
    end
  end

  // WR READINESS
  // Late mode: line k + 2 is stored no earlier than 7 cycles after its WR, and the slot of line
  // k is free from t_wrlat + 1 cycles after its WR, so a WR needs t_wrlat - 6 cycles after the
  // WR two before it. The queue's ready bit loaded from write_ok is granted two cycles after it
  // at the earliest, and no WR can be granted in between, so the window counts the WRs of the
  // last t_wrlat - 9 cycles up to this one. Early mode: the line of the oldest WR is staged, and
  // the next line is fetched once the line two before it has left its slot.
  logic [31:0] recent;
  logic [31:0] window;
  logic crowded;

  assign recent = 32'({wr_pipe, grant_wr});
  assign window = recent & ~(32'hffff_ffff << 5'(timing.wrlat - 8'd9));
  assign crowded = |(window & (window - 32'd1));
  assign write_ok = early_q ? stage_valid[write_granted[0]] : ~crowded;
  // The write stage takes a subchannel's request at most every other clk_host cycle
  logic fetch_last;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      fetch_last <= 1'b0;
    end else if (~phase_host) begin
      fetch_last <= fetch_take;
    end
  end

  assign fetch_room = 4'(write_requested - write_released) < 4'd2;
  assign fetch_take = early_q & fetch_valid & ~phase_host & ~host_rst_dfi & fetch_room & ~fetch_last;

  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic stage_clk;
    logic store_here;

    assign store_here = line_store & (line_arrived[0] == 1'(s));

    always_ff @(posedge clk_dfi) begin
      if (rst_dfi | stage_cancel[s]) begin
        stage_valid[s] <= 1'b0;
      end else if (store_here) begin
        stage_valid[s] <= 1'b1;
      end else if (send_release & (send_slot == 1'(s))) begin
        stage_valid[s] <= 1'b0;
      end
    end

    stage_overwrite: assert property (@(posedge clk_dfi) disable iff (rst_dfi !== 1'b0)
      !(store_here && stage_valid[s] && !(send_release && send_slot == 1'(s))));

    rse_clock_gate u_stage_gate (
      .clk(clk_dfi),
      .enable(store_here),
      .test_en(scan_en),
      .gclk(stage_clk)
    );

    logic [639:0] line_xq;

    always_ff @(posedge stage_clk) begin
      line_xq <= wd_line;
    end

    assign stage_line_xq[s] = line_xq;
  end

  assign data_missing = decide & ~present & ~host_rst_dfi;

  // WRITE SEND
  // The last beat moves to its own register while beat 2 is sent, which frees
  // the slot one cycle early for the line after next.
  logic [639:0] send_line;
  logic [1:0] send_beat;
  logic last_clk;
  logic [159:0] last_beat_word;

  assign send_line = stage_line_xq[send_slot];
  assign send_beat = 2'(3'd4 - send_count);

  rse_clock_gate u_last_gate (
    .clk(clk_dfi),
    .enable(send_release),
    .test_en(scan_en),
    .gclk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_beat_word <= send_line[480+:160];
  end

  always_comb begin
    if (send_poison) begin
      wrdata_next = POISON_BEATS;
    end else if (send_done) begin
      wrdata_next = last_beat_word;
    end else begin
      wrdata_next = send_line[160*send_beat+:160];
    end
  end

  assign wrdata_en_next = send_count != 3'd0;

  // IDLE
  // Idle means no engine read tracked and no write data pending. Returns of offered RDs are kept for
  // order only and are not waited for: an engine return waiting to launch still has its order entry.
  logic idle_next;
  logic dfi_idle_xq;

  assign idle_next = (&order_drop) & (write_granted == write_sent) & (line_skip == 4'd0);

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      dfi_idle_xq <= 1'b1;
    end else if (~phase_host) begin
      dfi_idle_xq <= idle_next;
    end
  end

  assign dfi_idle = dfi_idle_xq;

endmodule
