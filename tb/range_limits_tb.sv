module range_limits_tb;

  import rse_ref_pkg::*;

  localparam int WATCHDOG_CYCLES = 200000;
  localparam int DRAIN_LIMIT = 60000;
  localparam int LINES_PER_SC = 16;
  localparam int READS_PER_SC = 6;
  localparam int SCRUB_LINES = 16;
  localparam logic [17:0] HOST_ROW = 18'h0A5A5;

  // CLOCKS, RESETS AND SCAN
  logic clk_dfi;
  logic rst_dfi_n;
  logic rst_host_n;
  logic rst_reg_n;
  logic [15:0] scan_out;
  logic phase_host;
  logic phase_reg;

  // DFI
  logic [13:0] dfi_address_p0 [2];
  logic [13:0] dfi_address_p1 [2];
  logic [1:0] dfi_cs_p0 [2];
  logic [1:0] dfi_cs_p1 [2];
  logic [159:0] dfi_wrdata [2];
  logic [1:0] dfi_wrdata_en [2];
  logic [1:0] dfi_rddata_en [2];
  logic [159:0] dfi_rddata [2];
  logic [1:0] dfi_rddata_valid [2];

  // SLOT PORT
  logic offer_valid [2];
  logic [1:0] offer_cmd [2];
  logic offer_rank [2];
  logic [4:0] offer_bank [2];
  logic [17:0] offer_row [2];
  logic [6:0] offer_col [2];
  logic slot_grant [2];
  logic issue_valid [2];
  logic [2:0] issue_cmd [2];
  logic issue_rank [2];
  logic [4:0] issue_bank [2];
  logic [17:0] issue_row [2];

  // HOST AND REGISTER PORTS
  logic host_req_valid;
  logic host_req_write;
  logic [39:0] host_req_addr;
  logic [63:0] host_req_be;
  logic [511:0] host_req_data;
  logic host_req_ready;
  logic host_hit_valid;
  logic host_hit;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  salatiga_rse dut (
    .clk_dfi(clk_dfi),
    .rst_dfi_n(rst_dfi_n),
    .rst_host_n(rst_host_n),
    .rst_reg_n(rst_reg_n),
    .scan_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .phase_host(phase_host),
    .phase_reg(phase_reg),
    .dfi0_address_p0(dfi_address_p0[0]),
    .dfi0_address_p1(dfi_address_p1[0]),
    .dfi0_cs_p0(dfi_cs_p0[0]),
    .dfi0_cs_p1(dfi_cs_p1[0]),
    .dfi0_wrdata(dfi_wrdata[0]),
    .dfi0_wrdata_en(dfi_wrdata_en[0]),
    .dfi0_rddata_en(dfi_rddata_en[0]),
    .dfi0_rddata(dfi_rddata[0]),
    .dfi0_rddata_valid(dfi_rddata_valid[0]),
    .dfi1_address_p0(dfi_address_p0[1]),
    .dfi1_address_p1(dfi_address_p1[1]),
    .dfi1_cs_p0(dfi_cs_p0[1]),
    .dfi1_cs_p1(dfi_cs_p1[1]),
    .dfi1_wrdata(dfi_wrdata[1]),
    .dfi1_wrdata_en(dfi_wrdata_en[1]),
    .dfi1_rddata_en(dfi_rddata_en[1]),
    .dfi1_rddata(dfi_rddata[1]),
    .dfi1_rddata_valid(dfi_rddata_valid[1]),
    .slot0_offer_valid(offer_valid[0]),
    .slot0_offer_cmd(offer_cmd[0]),
    .slot0_offer_rank(offer_rank[0]),
    .slot0_offer_bank(offer_bank[0]),
    .slot0_offer_row(offer_row[0]),
    .slot0_offer_col(offer_col[0]),
    .slot0_offer_deadline(8'd0),
    .slot0_grant(slot_grant[0]),
    .slot0_issue_valid(issue_valid[0]),
    .slot0_issue_cmd(issue_cmd[0]),
    .slot0_issue_rank(issue_rank[0]),
    .slot0_issue_bank(issue_bank[0]),
    .slot0_issue_row(issue_row[0]),
    .slot1_offer_valid(offer_valid[1]),
    .slot1_offer_cmd(offer_cmd[1]),
    .slot1_offer_rank(offer_rank[1]),
    .slot1_offer_bank(offer_bank[1]),
    .slot1_offer_row(offer_row[1]),
    .slot1_offer_col(offer_col[1]),
    .slot1_offer_deadline(8'd0),
    .slot1_grant(slot_grant[1]),
    .slot1_issue_valid(issue_valid[1]),
    .slot1_issue_cmd(issue_cmd[1]),
    .slot1_issue_rank(issue_rank[1]),
    .slot1_issue_bank(issue_bank[1]),
    .slot1_issue_row(issue_row[1]),
    .host_req_valid(host_req_valid),
    .host_req_write(host_req_write),
    .host_req_addr(host_req_addr),
    .host_req_be(host_req_be),
    .host_req_data(host_req_data),
    .host_req_ready(host_req_ready),
    .host_hit_valid(host_hit_valid),
    .host_hit(host_hit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq)
  );

  rse_dram_model #(.SC(1'b0)) u_dram0 (
    .clk(clk_dfi),
    .address_p0(dfi_address_p0[0]),
    .address_p1(dfi_address_p1[0]),
    .cs_p0(dfi_cs_p0[0]),
    .cs_p1(dfi_cs_p1[0]),
    .wrdata(dfi_wrdata[0]),
    .wrdata_en(dfi_wrdata_en[0]),
    .rddata_en(dfi_rddata_en[0]),
    .rddata(dfi_rddata[0]),
    .rddata_valid(dfi_rddata_valid[0])
  );

  rse_dram_model #(.SC(1'b1)) u_dram1 (
    .clk(clk_dfi),
    .address_p0(dfi_address_p0[1]),
    .address_p1(dfi_address_p1[1]),
    .cs_p0(dfi_cs_p0[1]),
    .cs_p1(dfi_cs_p1[1]),
    .wrdata(dfi_wrdata[1]),
    .wrdata_en(dfi_wrdata_en[1]),
    .rddata_en(dfi_rddata_en[1]),
    .rddata(dfi_rddata[1]),
    .rddata_valid(dfi_rddata_valid[1])
  );

  typedef struct {
    logic [39:0] address;
    logic [63:0] enables;
    data_line_t data;
  } host_write_t;

  // RUN STATE
  string setting;
  int seed;
  int cycle;
  int release_cycle;
  int failures;
  int failure_kinds[string];
  logic [31:0] random_state;
  timing_t timing;
  bit armed;

  // EXPECTED CONTENT
  data_line_t expected[logic [31:0]];
  logic [31:0] host_keys[$];
  int expected_corrected;

  // HOST PORT
  host_write_t host_queue[$];
  host_write_t host_current;
  bit host_current_valid;
  int host_accepts;

  // REGISTER PORT
  bit reg_raise;
  bit reg_done;
  bit reg_drop;
  logic [31:0] reg_result;
  logic [3:0] phase_reg_history;

  // ENABLE WINDOWS AND RETURNS
  int write_starts[2][$];
  int read_starts[2][$];
  int write_windows;
  int read_windows;
  int engine_writes;
  bit host_reads_on;
  coded_line_t read_expected[2][$];
  coded_line_t read_collect[2];
  int read_beat[2];
  int host_reads_checked;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic data_line_t random_line();
    data_line_t value;
    for (int w = 0; w < 16; w++) value[32 * w +: 32] = random32();
    return value;
  endfunction

  function automatic logic [63:0] random_partial();
    logic [63:0] enables;
    enables = {random32(), random32()};
    if (enables == 0) enables = 64'h1;
    if (&enables) enables[random32() % 64] = 1'b0;
    return enables;
  endfunction

  function automatic void fail(input string text);
    string kind;
    failures++;
    kind = "";
    for (int i = 0; i < text.len() && i < 64; i++) kind = {kind, (text[i] >= "0" && text[i] <= "9") ? "#" : string'(text[i])};
    if (failure_kinds.exists(kind)) failure_kinds[kind]++;
    else failure_kinds[kind] = 1;
    if (failures <= 40 || failure_kinds[kind] <= 3) $display("FAIL [%0d] %s: %s", cycle, setting, text);
  endfunction

  function automatic coded_line_t dram_peek(input logic [31:0] key);
    if (key[31]) return u_dram1.peek(key[30:0]);
    return u_dram0.peek(key[30:0]);
  endfunction

  function automatic data_line_t expected_data(input logic [31:0] key);
    if (expected.exists(key)) return expected[key];
    return initial_data(key);
  endfunction

  function automatic void inject_error(input logic [31:0] key);
    coded_line_t pattern;
    pattern = device_error(int'(random32() % 10), 8'hFF, {random32(), random32()});
    if (key[31]) u_dram1.inject_stored(key[30:0], pattern);
    else u_dram0.inject_stored(key[30:0], pattern);
  endfunction

  // MONITOR
  // Every RD and WR on the command outputs opens a window of four enable cycles exactly
  // t_rddata_en or t_wrlat later. Both enables must be 2'b11 inside a window and 2'b00 outside.
  function automatic void check_enables(input int sc, input command_record_t issued);
    bit write_expected;
    bit read_expected;
    if (issued.valid && issued.command == COMMAND_WR) begin
      write_starts[sc].push_back(cycle + timing.t_wrlat);
      engine_writes++;
    end
    if (issued.valid && issued.command == COMMAND_RD) read_starts[sc].push_back(cycle + timing.t_rddata_en);

    write_expected = write_starts[sc].size() != 0 && cycle >= write_starts[sc][0];
    read_expected = read_starts[sc].size() != 0 && cycle >= read_starts[sc][0];
    if (dfi_wrdata_en[sc] !== (write_expected ? 2'b11 : 2'b00))
      fail($sformatf("wrdata_en off its window: sc%0d %b, expected %b (t_wrlat %0d, next window from %0d)", sc, dfi_wrdata_en[sc],
                     write_expected ? 2'b11 : 2'b00, timing.t_wrlat,
                     write_starts[sc].size() != 0 ? write_starts[sc][0] : -1));
    if (dfi_rddata_en[sc] !== (read_expected ? 2'b11 : 2'b00))
      fail($sformatf("rddata_en off its window: sc%0d %b, expected %b (t_rddata_en %0d, next window from %0d)", sc, dfi_rddata_en[sc],
                     read_expected ? 2'b11 : 2'b00, timing.t_rddata_en,
                     read_starts[sc].size() != 0 ? read_starts[sc][0] : -1));
    if (write_expected && cycle == write_starts[sc][0] + 3) begin
      void'(write_starts[sc].pop_front());
      write_windows++;
    end
    if (read_expected && cycle == read_starts[sc][0] + 3) begin
      void'(read_starts[sc].pop_front());
      read_windows++;
    end
  endfunction

  // A poisoned or damaged WR burst is reported at its last beat, with its command cycle
  function automatic void handle_events(input int sc);
    dram_event_t e;
    logic [7:0] bad;
    forever begin
      if (sc == 0) begin
        if (u_dram0.events.size() == 0) break;
        e = u_dram0.events.pop_front();
      end else begin
        if (u_dram1.events.size() == 0) break;
        e = u_dram1.events.pop_front();
      end
      if (e.kind == EVENT_WRITE_LOST)
        fail($sformatf("WR lost on the bus: %s at %0d", address_text(sc, e.address), e.command_cycle));
      if (e.kind != EVENT_WRITE_DATA) continue;
      bad = 0;
      for (int k = 0; k < 8; k++) if (syndromes(e.line, k) != 0) bad[k] = 1;
      if (bad != 0)
        fail($sformatf("WR data does not decode clean: codewords %b%s, %s, WR at %0d", bad,
                       is_poisoned(e.line, 0) ? " poisoned" : "", address_text(sc, e.address), e.command_cycle));
    end
  endfunction

  // Read data of offered RDs, in command order, while no engine read is in flight
  function automatic void collect_reads(input int sc);
    if (dfi_rddata_valid[sc] != 2'b11) return;
    read_collect[sc][160 * read_beat[sc] +: 160] = dfi_rddata[sc];
    read_beat[sc]++;
    if (read_beat[sc] < 4) return;
    read_beat[sc] = 0;
    if (!host_reads_on) return;
    if (read_expected[sc].size() == 0) begin
      fail($sformatf("read data with no offered RD outstanding: sc%0d", sc));
      return;
    end
    if (read_collect[sc] !== read_expected[sc][0])
      fail($sformatf("offered RD returned a line other than the one written: sc%0d (data %s)", sc,
                     data_of(read_collect[sc]) == data_of(read_expected[sc][0]) ? "equal" : "differs"));
    void'(read_expected[sc].pop_front());
    host_reads_checked++;
  endfunction

  // Host port: sample before a clk_host edge, drive after it
  function automatic void host_port();
    if (phase_host === 1'b1) begin
      if (host_req_valid && host_req_ready === 1'b1) begin
        logic [31:0] key;
        key = line_key(address_sc(host_current.address), address_line(host_current.address));
        expected[key] = merge_bytes(expected_data(key), host_current.data, host_current.enables);
        host_current_valid = 0;
        host_accepts++;
      end
    end else begin
      if (!host_current_valid && host_queue.size() != 0) begin
        host_current = host_queue.pop_front();
        host_current_valid = 1;
      end
      host_req_valid = host_current_valid;
      host_req_write = 1'b1;
      host_req_addr = host_current.address;
      host_req_be = host_current.enables;
      host_req_data = host_current.data;
    end
  endfunction

  // Register port: requests are raised and dropped after a clk_reg edge, answers sampled before one
  function automatic void reg_port();
    if (reg_raise && phase_reg_history[0] === 1'b1) begin
      reg_req = 1;
      reg_raise = 0;
    end else if (phase_reg === 1'b1 && reg_req && reg_ack === 1'b1) begin
      reg_result = reg_rdata;
      reg_drop = 1;
    end else if (phase_reg_history[0] === 1'b1 && reg_drop) begin
      reg_req = 0;
      reg_drop = 0;
      reg_done = 1;
    end
    phase_reg_history = {phase_reg_history[2:0], phase_reg === 1'b1};
  endfunction

  function automatic void monitor();
    command_record_t issued;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL (%0d failures)", failures);
      $finish;
    end
    if (cycle < 5) return;

    u_dram0.step(cycle, rst_dfi_n !== 1'b1);
    u_dram1.step(cycle, rst_dfi_n !== 1'b1);
    if (armed && cycle - release_cycle > 8) begin
      for (int sc = 0; sc < 2; sc++) begin
        issued = (sc == 0) ? u_dram0.last_command : u_dram1.last_command;
        check_enables(sc, issued);
        handle_events(sc);
        collect_reads(sc);
      end
    end
    if (armed) begin
      host_port();
      reg_port();
    end
  endfunction

  always @(negedge clk_dfi) monitor();

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_dfi);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int start;
    reg_done = 0;
    reg_raise = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start = cycle;
    while (!reg_done && cycle - start < 400) @(negedge clk_dfi);
    if (!reg_done) begin
      fail($sformatf("register access to %h never acknowledged", address));
      reg_req = 0;
      reg_raise = 0;
    end
    result = reg_result;

    // A new request may start one clk_reg cycle after the one that dropped it
    wait_cycles(4);
  endtask

  task automatic reg_write32(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read32(input logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read32(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Every entry empty, nothing queued at the port and nothing on the bus
  task automatic drain(input string what);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      while ((host_queue.size() != 0 || host_current_valid) && cycle - start < DRAIN_LIMIT) @(negedge clk_dfi);
      reg_read32(REG_MERGE_STATUS, status);
      if (status[14:0] == 0 && !u_dram0.write_in_flight() && !u_dram1.write_in_flight() &&
          !u_dram0.read_in_flight() && !u_dram1.read_in_flight())
        break;
      if (cycle - start >= DRAIN_LIMIT) begin
        fail($sformatf("%s: the engine did not drain in %0d cycles (MERGE_STATUS %h)", what, DRAIN_LIMIT, status));
        break;
      end
      wait_cycles(64);
    end
    wait_cycles(64);
    $display("[%0d] %s: drained after %0d cycles", cycle, what, cycle - start);
  endtask

  task automatic check_dram(input string what);
    coded_line_t stored;
    int wrong;
    wrong = 0;
    foreach (expected[key]) begin
      stored = dram_peek(key);
      if (stored !== encode_line(expected[key], 8'h00)) begin
        wrong++;
        fail($sformatf("DRAM line is not the line written: %s, %s (data %s)", what, address_text(key[31], key[30:0]),
                       data_of(stored) == expected[key] ? "equal" : "differs"));
      end
    end
    $display("[%0d] %s: %0d lines checked in DRAM, %0d wrong", cycle, what, expected.size(), wrong);
  endtask

  // SETTINGS
  // Plusargs move one group of fields off its reset value. Spacing sets every 6-bit spacing field.
  function automatic timing_t chosen_timing();
    timing_t t;
    int value;
    t = reset_timing();
    if ($value$plusargs("t_wrlat=%d", value)) t.t_wrlat = value;
    if ($value$plusargs("t_rddata_en=%d", value)) t.t_rddata_en = value;
    if ($value$plusargs("spacing=%d", value)) begin
      t.t_rcd = value;
      t.t_rp = value;
      t.t_ras = value;
      t.t_rtp = value;
      t.t_wrpre = value;
      t.t_ccd_s = value;
      t.t_ccd_l = value;
      t.t_ccd_l_wr = value;
      t.t_rrd_s = value;
      t.t_rrd_l = value;
      t.t_faw = value;
      t.t_rtw = value;
      t.t_wtr_s = value;
      t.t_wtr_l = value;
      t.t_rank = value;
      t.t_ccd_burst = value;
      t.t_refsbrd = value;
    end
    return t;
  endfunction

  task automatic write_timing(input timing_t t);
    logic [31:0] words[5];
    logic [31:0] refresh1;
    words[0] = {8'(t.t_rtp), 8'(t.t_ras), 8'(t.t_rp), 8'(t.t_rcd)};
    words[1] = {8'(t.t_ccd_l_wr), 8'(t.t_ccd_l), 8'(t.t_ccd_s), 8'(t.t_wrpre)};
    words[2] = {8'(t.t_rtw), 8'(t.t_faw), 8'(t.t_rrd_l), 8'(t.t_rrd_s)};
    words[3] = {8'(t.read_latency), 8'(t.t_rank), 8'(t.t_wtr_l), 8'(t.t_wtr_s)};
    words[4] = {8'(t.t_ccd_burst), 8'(t.t_wrlat), 8'(t.t_rddata_en), 8'(t.write_latency)};
    refresh1 = {8'(t.t_refsbrd), 6'd0, t.refresh_enable, t.same_bank, 16'(t.t_rfcsb)};
    for (int i = 0; i < 5; i++) reg_write32(REG_TIMING0 + 16'(4 * i), words[i]);
    reg_write32(REG_REFRESH1, refresh1);
    for (int i = 0; i < 5; i++) reg_expect(REG_TIMING0 + 16'(4 * i), 32'hFFFF_FFFF, words[i], "timing read-back");
    reg_expect(REG_REFRESH1, 32'hFF03_FFFF, refresh1, "refresh read-back");
    timing = t;
    u_dram0.set_timing(t);
    u_dram1.set_timing(t);
    $display("[%0d] timing: t_wrlat %0d t_rddata_en %0d tRCD %0d tRP %0d tRAS %0d tCCD_L_WR %0d tFAW %0d tCCD_burst %0d tREFSBRD %0d",
             cycle, t.t_wrlat, t.t_rddata_en, t.t_rcd, t.t_rp, t.t_ras, t.t_ccd_l_wr, t.t_faw, t.t_ccd_burst,
             t.t_refsbrd);
  endtask

  // TRAFFIC
  // One row per bank keeps the port open at bank rows 1
  task automatic write_lines(input string what, input bit first_round);
    host_write_t w;
    logic [31:0] key;
    line_address_t a;
    int injected;
    injected = 0;
    for (int i = 0; i < host_keys.size(); i++) begin
      key = host_keys[i];
      a = key[30:0];
      w.address = host_address(key[31], a);
      w.data = random_line();
      w.enables = (first_round && i % 2 == 0) ? '1 : random_partial();

      // An RMW read corrects a single-device error before the merge
      if (!(&w.enables) && i % 3 == 0) begin
        inject_error(key);
        injected++;
        expected_corrected++;
      end
      host_queue.push_back(w);
    end
    $display("[%0d] %s: %0d writes queued, %0d on lines with a stored error", cycle, what, host_keys.size(), injected);
    drain(what);
    check_dram(what);
  endtask

  task automatic offer(input int sc, input logic [1:0] command, input line_address_t a);
    offer_valid[sc] = 1;
    offer_cmd[sc] = command;
    offer_rank[sc] = a.rank;
    offer_bank[sc] = a.bank;
    offer_row[sc] = a.row;
    offer_col[sc] = a.col;
    @(negedge clk_dfi);
    offer_valid[sc] = 0;
    wait_cycles(6);
  endtask

  // Offered ACT, RD and PRE from the DRAM model's view of the bank, retried until the RD is issued
  task automatic host_read(input logic [31:0] key);
    line_address_t a;
    bit sc;
    bit open;
    logic [17:0] row;
    int reads_before;
    int tries;
    a = key[30:0];
    sc = key[31];
    read_expected[sc].push_back(dram_peek(key));
    for (tries = 0; tries < 400; tries++) begin
      open = sc ? u_dram1.bank_open[a.rank][a.bank] : u_dram0.bank_open[a.rank][a.bank];
      row = sc ? u_dram1.bank_row[a.rank][a.bank] : u_dram0.bank_row[a.rank][a.bank];
      reads_before = read_windows + read_starts[0].size() + read_starts[1].size();
      if (open && row != a.row) offer(sc, 2'd2, a);
      else if (!open) offer(sc, 2'd0, a);
      else begin
        offer(sc, 2'd1, a);
        if (read_windows + read_starts[0].size() + read_starts[1].size() != reads_before) break;
      end
    end
    if (tries == 400) fail($sformatf("offered RD never issued: %s", address_text(sc, a)));
  endtask

  task automatic host_reads();
    int start;
    host_reads_on = 1;
    for (int sc = 0; sc < 2; sc++)
      for (int i = 0; i < READS_PER_SC; i++) host_read(host_keys[sc * LINES_PER_SC + i]);
    start = cycle;
    while ((read_expected[0].size() != 0 || read_expected[1].size() != 0) && cycle - start < 2000) @(negedge clk_dfi);
    if (read_expected[0].size() + read_expected[1].size() != 0)
      fail($sformatf("%0d offered RDs returned no data", read_expected[0].size() + read_expected[1].size()));
    host_reads_on = 0;
    $display("[%0d] host reads: %0d lines read back through offered RDs", cycle, host_reads_checked);
  endtask

  // The patrol starts at position 0, the first lines of rank 0 bank 0 row 0
  task automatic scrub();
    logic [31:0] key;
    logic [31:0] position;
    line_address_t a;
    int start;
    a = '0;
    for (int sc = 0; sc < 2; sc++) begin
      for (int col = 0; col < SCRUB_LINES; col += 2) begin
        a.col = 7'(col);
        key = line_key(sc, a);
        inject_error(key);
        expected[key] = initial_data(key);
        expected_corrected++;
      end
    end

    // A scrub read at the longest spacings takes a few hundred cycles, and a line is skipped while
    // both reserved entries are busy, so the interval is kept long
    reg_write32(REG_SCRUB_CTRL, {24'd160, 8'h01});
    start = cycle;
    do begin
      wait_cycles(256);
      reg_read32(REG_SCRUB_POS, position);
    end while (position < SCRUB_LINES && cycle - start < 40000);
    reg_write32(REG_SCRUB_CTRL, 32'h0);
    $display("[%0d] scrub: position %0d after %0d cycles", cycle, position, cycle - start);
    if (position < SCRUB_LINES) fail($sformatf("scrub reached position %0d only", position));
    drain("scrub");
    check_dram("scrub");
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    timing_t wanted;
    line_address_t a;
    logic [31:0] key;

    setting = "reset values";
    seed = 1;
    void'($value$plusargs("setting=%s", setting));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (seed * 32'h01000193);
    if (random_state == 0) random_state = 1;
    $display("range limits: setting %s seed %0d", setting, seed);

    cycle = 0;
    failures = 0;
    armed = 0;
    timing = reset_timing();
    expected_corrected = 0;
    host_current_valid = 0;
    host_accepts = 0;
    reg_raise = 0;
    reg_done = 0;
    reg_drop = 0;
    reg_result = 0;
    phase_reg_history = 0;
    write_windows = 0;
    read_windows = 0;
    engine_writes = 0;
    host_reads_on = 0;
    host_reads_checked = 0;
    u_dram0.configure(seed, timing);
    u_dram1.configure(seed, timing);

    clk_dfi = 0;
    rst_dfi_n = 0;
    rst_host_n = 0;
    rst_reg_n = 0;
    host_req_valid = 0;
    host_req_write = 0;
    host_req_addr = 0;
    host_req_be = 0;
    host_req_data = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    for (int sc = 0; sc < 2; sc++) begin
      offer_valid[sc] = 0;
      offer_cmd[sc] = 0;
      offer_rank[sc] = 0;
      offer_bank[sc] = 0;
      offer_row[sc] = 0;
      offer_col[sc] = 0;
      read_beat[sc] = 0;
    end

    fork
      forever begin
        #454ps clk_dfi = 1;
        #455ps clk_dfi = 0;
      end
    join_none

    // Power-up reset
    wait_cycles(64);
    rst_dfi_n = 1;
    rst_host_n = 1;
    rst_reg_n = 1;
    release_cycle = cycle;
    armed = 1;
    while (!(host_req_ready === 1'b1) && cycle - release_cycle < 4000) @(negedge clk_dfi);
    if (!(host_req_ready === 1'b1)) fail("host_req_ready did not rise after reset");
    wait_cycles(8);

    // Marks of every region in use, both subchannels: rows below 0x10000 of every rank and bank
    for (int sc = 0; sc < 2; sc++) begin
      for (int region = 0; region < 256; region += 4) begin
        reg_write32(REG_MARK_INDEX, {23'd0, 1'(sc), 8'(region)});
        reg_write32(REG_MARK_DATA, 32'h0);
      end
    end

    wanted = chosen_timing();
    write_timing(wanted);

    // Lines of both subchannels in distinct banks
    for (int sc = 0; sc < 2; sc++) begin
      for (int i = 0; i < LINES_PER_SC; i++) begin
        a.rank = 1'(i % 2);
        a.bank = 5'(random32());
        a.row = HOST_ROW;
        a.col = 7'(random32());
        key = line_key(sc, a);
        if (expected.exists(key)) a.col = a.col + 7'd1;
        key = line_key(sc, a);
        expected[key] = initial_data(key);
        host_keys.push_back(key);
      end
    end

    write_lines("full and partial writes", 1);
    write_lines("partial writes over written lines", 0);
    host_reads();
    scrub();

    reg_expect(REG_DFI_STATUS, 32'h3, 32'h0, "write data missing");
    reg_expect(REG_ERR_COUNT, 32'hFFFF_FFFF, {16'd0, 16'(expected_corrected)}, "corrected and uncorrectable lines");
    if (u_dram0.error_count + u_dram1.error_count != 0) begin
      failures += u_dram0.error_count + u_dram1.error_count;
      failure_kinds["DRAM model checks"] = u_dram0.error_count + u_dram1.error_count;
    end

    // A run whose windows never opened has checked nothing
    if (write_windows == 0 || read_windows == 0)
      fail($sformatf("only %0d write and %0d read enable windows checked", write_windows, read_windows));
    $display("[%0d] %s: %0d host writes, %0d engine WRs, enable windows %0d write and %0d read, %0d corrected lines expected",
             cycle, setting, host_accepts, engine_writes, write_windows, read_windows, expected_corrected);
    foreach (failure_kinds[kind]) $display("failures: %0d x %s", failure_kinds[kind], kind);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
