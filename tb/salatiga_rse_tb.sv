module salatiga_rse_tb;

  import rse_ref_pkg::*;

  // PORT CONVENTIONS
  localparam int HIT_LATENCY = 3;                // clk_host cycles from acceptance to the answer
  localparam int PROBE_WINDOW = 16;              // clk_dfi cycles after a WR in which a probe may still hit
  localparam int REG_ACK_LIMIT = 16;             // clk_reg cycles from request to acknowledge
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int WORKLOAD_LIMIT = 50;            // occupancy limit for a drain batch of 16 lines
  localparam int RESIDENCY_BOUND = 256;          // clk_host cycles from acceptance to the WR
  localparam int PREPARED_LINES = 600;
  localparam int URGENT_RUN = 20000;             // clk_dfi cycles of offers
`ifdef RSE_MERGE_ENTRIES
  localparam int MERGE_ENTRIES = `RSE_MERGE_ENTRIES;
`else
  localparam int MERGE_ENTRIES = 12;
`endif
  localparam int HOST_ENTRIES = MERGE_ENTRIES - 2;   // entries left to host writes by the scrub reserve

  // CLOCKS, RESETS AND SCAN
  logic clk_dfi;
  logic scan_clk;
  logic rst_dfi_n;
  logic rst_host_n;
  logic rst_reg_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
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
  logic [7:0] offer_deadline [2];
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
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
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
    .slot0_offer_deadline(offer_deadline[0]),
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
    .slot1_offer_deadline(offer_deadline[1]),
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

  // RUN STATE
  string test_name;
  int seed;
  int cycle;
  int failures;
  int failure_kinds[string];
  logic [31:0] random_state;
  timing_t timing;
  int residency_bound;                           // RESIDENCY_BOUND unless +residency_bound lowers it
  bit residency_checked;
  string residency_exemption;

  // RESET TRACKING
  int dfi_reset_fall;                            // pin edges, NEVER when not in reset
  int dfi_reset_rise;
  int host_reset_fall;
  int host_reset_rise;
  int reg_reset_fall;
  int reg_reset_rise;
  bit checks_armed;                              // first reset has acted

  // PHASE TRACKING
  logic phase_host_last;
  logic [3:0] phase_reg_history;
  int host_edges;
  logic host_ready_last;
  logic host_pin_at_edge;                       // rst_host_n at the last clk_dfi edge
  int host_reset_edges;                         // clk_host edges that sampled rst_host_n low
  bit release_watch;
  int release_edges;                             // clk_host edges that sampled rst_host_n high
  int release_ready_edge;                        // first of them to sample host_req_ready 1, else -1
  logic host_hit_valid_last;
  logic reg_ack_last;
  logic [31:0] reg_rdata_last;
  logic reg_irq_last;

  // EXPECTED MEMORY
  typedef struct {
    data_line_t data;
    logic [7:0] poison;
    coded_line_t coded;
    bit uncertain;
  } line_state_t;

  typedef struct {
    data_line_t data;
    logic [63:0] enables;
    int accept_cycle;
    int serial;
    bit measured;
  } host_write_t;

  typedef struct {
    logic [31:0] key;
    int serial;
    int accept_cycle;
  } residency_watch_t;

  // A write accepted while MERGE_CTRL bank rows is not 0 may find at most that many other rows
  // of its bank pending. Pending is judged against the WR command with a slack of a few clk_dfi
  // cycles, because the entry is freed at its stage read, a little before the command.
  typedef struct {
    logic [31:0] key;
    int serial;
    int accept_cycle;
    int limit;                                   // -1: not judged, 0: judged without a limit
  } accept_record_t;

  localparam int BANK_ROWS_SLACK = 8;

  line_state_t lines[logic [31:0]];
  accept_record_t accept_log[$];                 // accepted writes, oldest first
  int accept_judged;                             // accept_log entries already judged
  int wr_command_cycle[int];                     // WR command cycle of each landed write, by serial
  int bank_rows_setting;                         // MERGE_CTRL bank rows as the bench last wrote it
  int bank_rows_most;                            // most other rows found ahead of a judged write
  int bank_rows_judged;
  int bank_rows_pass_most;
  real residency_pass_longest;
  real residency_checked_longest;
  real residency_unchecked_longest;
  int writes_unchecked;
  residency_watch_t residency_watch[$];          // checked writes in order of acceptance
  bit residency_reported[int];
  host_write_t pending[logic [31:0]][$];
  data_line_t versions[logic [31:0]][$];
  int newest_serial[logic [31:0]];
  int covered_serial[logic [31:0]];
  int covered_command[logic [31:0]];
  int last_accept[logic [31:0]];
  int last_write_command[logic [31:0]];
  int line_rd_count[logic [31:0]];               // RD commands of each line
  int wr_commands[2][$];                         // WR command cycles of the last 256 clk_host cycles
  int write_serial;

  // MARKS AND ERROR LOG
  logic [4:0] marks[2][256];                     // {valid, device}
  bit auto_mark;
  logic [63:0] expected_log[2][$];
  int expected_corrected;
  int expected_uncorrectable;
  bit expected_uncorrectable_sc[2];

  // FIGURES
  bit window_open;
  int window_start;
  int window_end;
  int accepts_in_window[2];
  int first_accept_in_window[2];
  int last_accept_in_window[2];
  real residency_max;
  real residency_longest;                        // over every landed write, not only the window
  int writes_landed;
  int reads_seen;

  // HOST PORT AGENT
  typedef struct {
    bit write;
    logic [39:0] address;
    logic [63:0] enables;
    data_line_t data;
  } host_request_t;

  typedef struct {
    logic [31:0] key;
    int accept_cycle;
    int accept_edge;
    int serial;
  } probe_t;

  host_request_t host_queue[$];
  host_request_t host_current;
  bit host_current_valid;
  bit host_current_taken;
  probe_t probes_waiting[$];
  probe_t probes_answered[$];
  bit probe_answers[$];
  int host_accepts;
  int first_accept_after_reset;
  bit workload_on;
  int workload_lines;
  logic [31:0] workload_used[logic [31:0]];
  logic [31:0] watch_key;                        // engine reads of this line are noted
  int watch_read_cycle;
  bit chase_scrub;                               // host writes follow scrub reads
  int chase_spacing;
  int chase_count;
  bit poison_forbidden;                          // no WR of the phase may carry a poisoned codeword
  host_request_t delayed[$];
  int delayed_edge[$];

  // REGISTER PORT AGENT
  bit reg_busy;
  bit reg_done;
  bit reg_drop;
  bit reg_aborted;
  bit poller_stop;
  logic [31:0] reg_result;

  // SLOT AGENT
  typedef enum int {
    OFFERS_NONE,
    OFFERS_RANDOM,
    OFFERS_HOG,
    OFFERS_SCRIPT,
    OFFERS_ACT_STREAM,
    OFFERS_CAS_STREAM,
    OFFERS_STEADY
  } offer_mode_t;

  typedef struct {
    bit valid;
    logic [1:0] command;
    bit rank;
    logic [4:0] bank;
    logic [17:0] row;
    logic [6:0] col;
    logic [7:0] deadline;
    int tag;
  } offer_t;

  offer_mode_t offer_mode;
  int offer_percent;
  offer_t offers[2][4];                          // offers of the last four cycles, index 0 newest
  command_record_t command_last[2];
  dram_event_t read_events[2][$];
  int grants[2];
  int offers_made[2];
  logic [7:0] hog_deadline;
  int must_grant[2];                             // cycle of a slot whose offer must be granted, else -1
  int refresh_prepared[2][2];                    // bank index held by a prepared refresh, 4 for all banks, -1 none
  int refresh_prepared_at[2][2];                 // cycle of the PREsb or PREab that prepared it
  int refresh_preparations[2];
  int refresh_end_at[2][2];                      // last REFab or REFsb of bank index 3
  int refresh_end_offers;                        // offers two slots after it that must be granted in an empty slot
  int offer_legal_early[2];
  int legal_now[2];
  int legal_next[2];
  offer_t scripted[2][$];                        // one entry per slot, in the scripted mode
  bit granted_tag[int];
  int grant_cycle[int];                          // monitor cycle of the grant of a tagged offer
  bit slot_watch;                                // note which cycles carried a command
  bit slot_taken[2][int];
  bit stream_ranks[2];                           // ranks that the streams target on sc0
  int urgent_seen[2][2];                         // status showed four postponed, else -1
  int urgent_start[2][2];                        // register access that saw it began here
  int urgent_latency_max;
  int urgent_count;
  int last_refresh[2][2];
  bit refresh_spacing_on;                        // idle phase: refreshes pulled in to the limit
  int refresh_spacing_at[2][2];                  // last refresh that starts a set, -1 none
  bit refresh_spacing_settled[2][2];             // the first interval of the phase has passed
  int refresh_spacing_checked[2][2];
  bit urgent_watch;
  int line_reads[logic [31:0]][$];               // engine RD and WR commands of watched lines
  int line_writes[logic [31:0]][$];
  bit watched[logic [31:0]];
  int scrub_chase[logic [31:0]];                 // host write spacing after the scrub read of a line
  int scrub_read_at[logic [31:0]];
  bit scrub_seen[logic [31:0]];                  // lines that had a scrub RD
  int scrub_rd_recent[2][$];                     // scrub RD command cycles within the read latency
  int scrub_rd_crowd[2];                         // most scrub RDs of one subchannel held at once

  // OCCUPANCY
  int occupancy_limit;
  int occupancy_max[2];
  int occupied[2];

  // UTILITIES
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic data_line_t random_line();
    data_line_t value;
    for (int w = 0; w < 16; w++) value[32 * w +: 32] = random32();
    return value;
  endfunction

  function automatic logic [63:0] random_partial();
    logic [63:0] enables;
    case (random32() % 4)
      0: enables = {random32(), random32()};
      1: enables = 64'hFF << (8 * random_range(0, 7));
      2: enables = 64'h1 << random_range(0, 63);
      default: enables = {random32(), random32()} & {random32(), random32()};
    endcase
    if (enables == 0) enables = 64'h1;
    if (&enables) enables[random_range(0, 63)] = 1'b0;
    return enables;
  endfunction

  function automatic line_address_t random_address();
    line_address_t a;
    a.rank = random32() & 1;
    a.bank = 5'(random32());
    a.row = 18'(random32());
    a.col = 7'(random32());
    return a;
  endfunction

  // Lines of one row in every bank, so that the bank admission rule never closes the port
  function automatic line_address_t one_row_address();
    line_address_t a;
    a = random_address();
    a.row = 18'h0A5A5;
    return a;
  endfunction

  function automatic void fail(input string text);
    string kind;
    failures++;
    kind = "";
    for (int i = 0; i < text.len() && i < 64; i++) kind = {kind, (text[i] >= "0" && text[i] <= "9") ? "#" : string'(text[i])};
    if (failure_kinds.exists(kind)) failure_kinds[kind]++;
    else failure_kinds[kind] = 1;
    if (failures <= 60 || failure_kinds[kind] <= 3)
      $display("FAIL [%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic line_address_t key_address(input logic [31:0] key);
    return key[30:0];
  endfunction

  function automatic string key_text(input logic [31:0] key);
    return address_text(key[31], key_address(key));
  endfunction

  function automatic line_state_t line_state(input logic [31:0] key);
    line_state_t state;
    if (lines.exists(key)) return lines[key];
    state.data = initial_data(key);
    state.poison = 0;
    state.coded = encode_line(state.data, 8'h00);
    state.uncertain = 0;
    return state;
  endfunction

  function automatic coded_line_t dram_peek(input logic [31:0] key);
    if (key[31]) return u_dram1.peek(key_address(key));
    return u_dram0.peek(key_address(key));
  endfunction

  function automatic int pending_count(input logic [31:0] key);
    if (!pending.exists(key)) return 0;
    return pending[key].size();
  endfunction

  function automatic bit mark_valid(input logic [31:0] key);
    return marks[key[31]][mark_region(key_address(key))][4];
  endfunction

  function automatic int mark_device(input logic [31:0] key);
    return int'(marks[key[31]][mark_region(key_address(key))][3:0]);
  endfunction

  function automatic bit dfi_in_reset();
    return dfi_reset_fall != -1;
  endfunction

  function automatic bit host_in_reset();
    return host_reset_fall != -1 || dfi_reset_fall != -1;
  endfunction

  // Stored error placed by the testbench; the expected content follows it
  function automatic void inject_stored(input logic [31:0] key, input coded_line_t pattern);
    line_state_t state;
    state = line_state(key);
    state.coded = state.coded ^ pattern;
    lines[key] = state;
    if (key[31]) u_dram1.inject_stored(key_address(key), pattern);
    else u_dram0.inject_stored(key_address(key), pattern);
  endfunction

  // WRITE CHECK
  function automatic void residency(input logic [31:0] key, input host_write_t w, input int command_cycle);
    real value;
    value = (command_cycle - w.accept_cycle) / 2.0;
    wr_command_cycle[w.serial] = command_cycle;
    if (value > residency_pass_longest) residency_pass_longest = value;
    if (residency_checked && value > residency_checked_longest) residency_checked_longest = value;
    if (!residency_checked) begin
      writes_unchecked++;
      if (value > residency_unchecked_longest) residency_unchecked_longest = value;
    end
    if (w.measured && value > residency_max) residency_max = value;
    if (value > residency_longest) residency_longest = value;
    if (residency_checked && value >= residency_bound && !residency_reported.exists(w.serial)) begin
      residency_reported[w.serial] = 1;
      fail($sformatf("residency: write to %s accepted at cycle %0d got its WR at %0d, %0.1f clk_host cycles, bound %0d",
                     key_text(key), w.accept_cycle, command_cycle, value, residency_bound));
    end
  endfunction

  // Each accepted write is judged once every WR command that could have freed a row ahead of it
  // has been seen, that is the slack and the WR data latency after its acceptance.
  function automatic void check_bank_rows();
    accept_record_t w;
    accept_record_t x;
    bit rows[logic [17:0]];
    bit done;
    while (accept_judged < accept_log.size()) begin
      w = accept_log[accept_judged];
      if (cycle < w.accept_cycle + BANK_ROWS_SLACK + timing.t_wrlat + 16) break;
      accept_judged++;
      if (w.limit < 0) continue;
      rows.delete();
      for (int i = 0; i < accept_judged - 1; i++) begin
        x = accept_log[i];
        if (x.key[31:25] != w.key[31:25] || x.key[24:7] == w.key[24:7]) continue;
        done = wr_command_cycle.exists(x.serial) && wr_command_cycle[x.serial] <= w.accept_cycle + BANK_ROWS_SLACK;
        if (!done) rows[x.key[24:7]] = 1;
      end
      bank_rows_judged++;
      if (rows.size() > bank_rows_most) bank_rows_most = rows.size();
      if (rows.size() > bank_rows_pass_most) bank_rows_pass_most = rows.size();
      if (w.limit > 0 && rows.size() > w.limit)
        fail($sformatf("bank rows: write to %s accepted at cycle %0d found %0d other rows of its bank pending, MERGE_CTRL bank rows %0d",
                       key_text(w.key), w.accept_cycle, rows.size(), w.limit));
    end
    // Writes accepted 4,000 clk_dfi cycles before the next one to judge no longer count
    while (accept_judged > 0 && accept_log.size() > 0 && accept_judged < accept_log.size()
           && accept_log[0].accept_cycle < accept_log[accept_judged].accept_cycle - 4000) begin
      if (wr_command_cycle.exists(accept_log[0].serial)) wr_command_cycle.delete(accept_log[0].serial);
      void'(accept_log.pop_front());
      accept_judged--;
    end
  endfunction

  // The oldest checked write still pending fails once it is past the bound by the WR data latency
  function automatic void check_overdue();
    residency_watch_t oldest;
    while (residency_watch.size() != 0) begin
      oldest = residency_watch[0];
      if (pending.exists(oldest.key) && pending[oldest.key][0].serial <= oldest.serial) break;
      void'(residency_watch.pop_front());
    end
    if (residency_watch.size() == 0 || residency_reported.exists(oldest.serial)) return;
    if (cycle - oldest.accept_cycle < 2 * residency_bound + timing.t_wrlat + 4) return;
    residency_reported[oldest.serial] = 1;
    fail($sformatf("residency: write to %s accepted at cycle %0d has no WR by cycle %0d, bound %0d clk_host cycles",
                   key_text(oldest.key), oldest.accept_cycle, oldest.accept_cycle + 2 * residency_bound,
                   residency_bound));
  endfunction

  function automatic void check_uncertain(input logic [31:0] key, input coded_line_t line, input string what);
    line_state_t state;
    bit found;
    data_line_t data;
    data = data_of(line);
    state = line_state(key);
    for (int k = 0; k < 8; k++) begin
      if (syndromes(line, k) != 0) begin
        if (!is_poisoned(line, k))
          fail($sformatf("%s of %s: codeword %0d has check symbols that are neither valid nor poisoned", what,
                         key_text(key), k));
        continue;
      end
      found = (data[64 * k +: 64] == state.data[64 * k +: 64]);
      if (versions.exists(key))
        for (int v = 0; v < versions[key].size(); v++) if (data[64 * k +: 64] == versions[key][v][64 * k +: 64]) found = 1;
      if (!found)
        fail($sformatf("%s of %s: codeword %0d has valid check symbols over data that no accepted write produced",
                       what, key_text(key), k));
    end
  endfunction

  function automatic void check_write(input bit sc, input dram_event_t e);
    logic [31:0] key;
    line_state_t state;
    coded_line_t line;
    data_line_t data;
    data_line_t merged;
    data_line_t expected_data;
    data_line_t raw_merged;
    logic [7:0] poison;
    logic [7:0] bad;
    logic [7:0] expected_poison;
    logic [63:0] enables;
    decode_result_t raw;
    int matched;
    int count;
    string detail;

    key = line_key(sc, e.address);
    line = e.line;
    data = data_of(line);
    state = line_state(key);
    poison = 0;
    bad = 0;
    for (int k = 0; k < 8; k++) begin
      if (syndromes(line, k) == 0) continue;
      if (is_poisoned(line, k)) poison[k] = 1;
      else bad[k] = 1;
    end
    if (bad != 0)
      fail($sformatf("WR of %s: codewords %b carry check symbols that are neither valid nor poisoned",
                     key_text(key), bad));
    if (poison_forbidden && poison != 0)
      fail($sformatf("WR of %s (command at %0d): codewords %b are poisoned, but no read of the line was uncorrectable",
                     key_text(key), e.command_cycle, poison));

    if (state.uncertain) begin
      check_uncertain(key, line, "WR after a reset");
      state.data = data;
      state.poison = poison;
      state.coded = line;
      lines[key] = state;
      return;
    end

    count = pending_count(key);
    matched = -1;
    if (poison == 0 && state.poison == 0 && data == state.data) matched = 0;
    raw = decode_line(e.previous, mark_valid(key), mark_device(key));
    if (raw.status != DECODE_UNCORRECTABLE && state.poison == 0 && raw.data != state.data)
      fail($sformatf("DRAM content of %s before its WR differs from the expected line", key_text(key)));
    enables = 0;
    merged = state.data;
    raw_merged = data_of(e.previous);
    for (int k = 1; k <= count; k++) begin
      enables = enables | pending[key][k - 1].enables;
      merged = merge_bytes(merged, pending[key][k - 1].data, pending[key][k - 1].enables);
      raw_merged = merge_bytes(raw_merged, pending[key][k - 1].data, pending[key][k - 1].enables);
      if (&enables) begin
        expected_data = merged;
        expected_poison = 0;
      end else if (raw.status != DECODE_UNCORRECTABLE) begin
        expected_data = merged;
        expected_poison = 0;
      end else begin
        expected_data = raw_merged;
        expected_poison = ~full_codewords(enables);
      end
      if (data == expected_data && poison == expected_poison) matched = k;
    end

    if (matched < 0) begin
      detail = "";
      for (int b = 0; b < 64; b++)
        if (data[8 * b +: 8] != expected_data[8 * b +: 8] && detail.len() < 120)
          detail = {detail, $sformatf(" byte %0d %h/%h", b, data[8 * b +: 8], expected_data[8 * b +: 8])};
      fail($sformatf("WR of %s (command at %0d) matches no version: %0d writes pending, poison %b expected %b, raw %s;%s",
                     key_text(key), e.command_cycle, count, poison, expected_poison, raw.status.name(), detail));
      state.data = data;
      state.poison = poison;
      state.coded = line;
      lines[key] = state;
      if (pending.exists(key)) pending.delete(key);
      return;
    end

    for (int k = 0; k < matched; k++) begin
      host_write_t w;
      w = pending[key].pop_front();
      residency(key, w, e.command_cycle);
      covered_serial[key] = w.serial;
      covered_command[key] = e.command_cycle;
      writes_landed++;
    end
    if (pending_count(key) == 0 && pending.exists(key)) pending.delete(key);
    state.data = data;
    state.poison = poison;
    state.coded = line;
    lines[key] = state;
  endfunction

  // A reset may lose accepted writes: from here on every version of the line is allowed
  function automatic void make_uncertain();
    line_state_t state;
    data_line_t version;
    foreach (pending[key]) begin
      state = line_state(key);
      version = state.data;
      versions[key].push_back(version);
      for (int i = 0; i < pending[key].size(); i++) begin
        version = merge_bytes(version, pending[key][i].data, pending[key][i].enables);
        versions[key].push_back(version);
      end
      state.uncertain = 1;
      lines[key] = state;
    end
    pending.delete();
  endfunction

  // Once the engine is idle, uncertain lines take the content that DRAM holds
  function automatic void settle_uncertain();
    line_state_t state;
    coded_line_t stored;
    foreach (lines[key]) begin
      if (!lines[key].uncertain) continue;
      stored = dram_peek(key);
      check_uncertain(key, stored, "line after a reset");
      state = lines[key];
      state.coded = stored;
      state.data = data_of(stored);
      state.poison = 0;
      for (int k = 0; k < 8; k++) if (syndromes(stored, k) != 0) state.poison[k] = 1;
      state.uncertain = 0;
      lines[key] = state;
    end
    versions.delete();
  endfunction

  // ENGINE READS
  function automatic void engine_read(input bit sc, input dram_event_t e);
    logic [31:0] key;
    decode_result_t result;
    logic [63:0] record;
    bit scrub;
    logic [7:0] region;
    key = line_key(sc, e.address);
    reads_seen++;
    if (key == watch_key) watch_read_cycle = e.command_cycle;
    if (watched.exists(key)) line_reads[key].push_back(e.command_cycle);
    scrub = (pending_count(key) == 0);
    if (scrub && scrub_chase.exists(key) && !scrub_read_at.exists(key)) begin
      host_request_t r;
      r.write = 1;
      r.address = host_address(sc, e.address);
      r.enables = random_partial();
      r.data = random_line();
      delayed.push_back(r);
      delayed_edge.push_back(host_edges + scrub_chase[key]);
      scrub_read_at[key] = e.command_cycle;
    end
    if (scrub) begin
      scrub_seen[key] = 1;

      // A scrub entry is held at least until its data returns, t_rddata_en after the RD
      while (scrub_rd_recent[sc].size() != 0 && scrub_rd_recent[sc][0] <= e.command_cycle - timing.t_rddata_en)
        void'(scrub_rd_recent[sc].pop_front());
      scrub_rd_recent[sc].push_back(e.command_cycle);
      if (scrub_rd_recent[sc].size() > scrub_rd_crowd[sc]) scrub_rd_crowd[sc] = scrub_rd_recent[sc].size();
    end
    result = decode_line(e.line, mark_valid(key), mark_device(key));
    if (scrub && chase_scrub && result.status != DECODE_UNCORRECTABLE) begin
      host_request_t r;
      r.write = 1;
      r.address = host_address(sc, e.address);
      r.enables = random_partial();
      r.data = random_line();
      delayed.push_back(r);
      delayed_edge.push_back(host_edges + chase_spacing);
      chase_spacing = (chase_spacing + 1) % 25;
      chase_count++;
    end
    if (result.status == DECODE_CLEAN) return;
    record = '0;
    record[1:0] = (result.status == DECODE_CORRECTED) ? 2'd1 : 2'd2;
    record[2] = scrub;
    record[6:3] = (result.device < 0) ? 4'd0 : 4'(result.device);
    record[14:7] = result.codewords;
    record[15] = e.address.rank;
    record[20:16] = e.address.bank;
    record[38:21] = e.address.row;
    record[45:39] = e.address.col;
    expected_log[sc].push_back(record);
    if (result.status == DECODE_CORRECTED) expected_corrected++;
    else begin
      expected_uncorrectable++;
      expected_uncorrectable_sc[sc] = 1;
    end
    region = mark_region(e.address);
    if (scrub && auto_mark && result.status == DECODE_CORRECTED && !marks[sc][region][4])
      marks[sc][region] = {1'b1, 4'(result.device)};
  endfunction

  // MONITOR
  function automatic void check_phases();
    if (!checks_armed || dfi_reset_fall != -1 || cycle - dfi_reset_rise < 16) begin
      phase_host_last = phase_host;
      phase_reg_history = {phase_reg_history[2:0], phase_reg};
      return;
    end
    if ($isunknown(phase_host) || $isunknown(phase_reg))
      fail("phase_host or phase_reg is unknown after reset");
    if (phase_host == phase_host_last)
      fail($sformatf("phase_host stayed %b for two clk_dfi cycles", phase_host));
    if (phase_reg && !phase_host)
      fail("phase_reg is 1 in a cycle where phase_host is 0");
    if (phase_reg != phase_reg_history[3])
      fail("phase_reg does not repeat every fourth clk_dfi cycle");
    if (phase_reg && (phase_reg_history[0] || phase_reg_history[1] || phase_reg_history[2]))
      fail("phase_reg is 1 more than once in four cycles");
    phase_host_last = phase_host;
    phase_reg_history = {phase_reg_history[2:0], phase_reg};
  endfunction

  // Counting the first clk_host edge that samples rst_host_n low as edge 1, the port is closed from edge 4
  function automatic void check_host_reset_ready();
    if (!checks_armed || dfi_reset_fall != -1 || cycle - dfi_reset_rise <= 16) begin
      host_reset_edges = 0;
      return;
    end
    if (phase_host_last !== 1'b1) return;
    if (host_pin_at_edge === 1'b0) host_reset_edges++;
    else host_reset_edges = 0;
    if (host_reset_edges >= 4 && host_ready_last === 1'b1)
      fail($sformatf("host_req_ready is 1 at clk_host edge %0d of a host reset", host_reset_edges));
  endfunction

  // Counting the first clk_host edge that samples rst_host_n high as edge 1
  function automatic void count_release_edges();
    if (!release_watch || phase_host_last !== 1'b1) return;
    if (host_pin_at_edge !== 1'b1) begin
      release_edges = 0;
      release_ready_edge = -1;
      return;
    end
    release_edges++;
    if (release_ready_edge < 0 && host_ready_last === 1'b1) release_ready_edge = release_edges;
  endfunction

  // Outputs of the divided domains change only on their own edges
  function automatic void check_divided_outputs(input logic edge_host, input logic edge_reg);
    bit host_quiet;
    bit reg_quiet;
    host_quiet = checks_armed && dfi_reset_fall == -1 && cycle - dfi_reset_rise > 16;
    reg_quiet = host_quiet;
    if (host_quiet && !edge_host) begin
      if (host_req_ready !== host_ready_last) fail("host_req_ready changed between clk_host edges");
      if (host_hit_valid !== host_hit_valid_last) fail("host_hit_valid changed between clk_host edges");
    end
    if (reg_quiet && !edge_reg) begin
      if (reg_ack !== reg_ack_last) fail("reg_ack changed between clk_reg edges");
      if (reg_ack && reg_rdata !== reg_rdata_last) fail("reg_rdata changed between clk_reg edges");
      if (reg_irq !== reg_irq_last) fail("reg_irq changed between clk_reg edges");
    end
    host_ready_last = host_req_ready;
    host_hit_valid_last = host_hit_valid;
    reg_ack_last = reg_ack;
    reg_rdata_last = reg_rdata;
    reg_irq_last = reg_irq;
  endfunction

  function automatic void check_unknown_outputs();
    if (!checks_armed || dfi_in_reset() || cycle - dfi_reset_rise < 16) return;
    for (int sc = 0; sc < 2; sc++) begin
      if ($isunknown({dfi_cs_p0[sc], dfi_cs_p1[sc], dfi_wrdata_en[sc], dfi_rddata_en[sc], slot_grant[sc],
                      issue_valid[sc]}))
        fail($sformatf("sc%0d DFI or slot control output is unknown", sc));
      if ($isunknown({dfi_address_p0[sc], dfi_address_p1[sc]}))
        fail($sformatf("sc%0d DFI address is unknown", sc));
      if (dfi_wrdata_en[sc] != 0 && $isunknown(dfi_wrdata[sc]))
        fail($sformatf("sc%0d write data is unknown while enabled", sc));
    end
    if (!host_in_reset() && cycle - host_reset_rise > 80 && cycle - dfi_reset_rise > 200) begin
      if ($isunknown({host_req_ready, host_hit_valid, reg_ack, reg_irq}))
        fail("host or register port control output is unknown");
      if (host_hit_valid === 1'b1 && $isunknown(host_hit)) fail("host_hit is unknown while valid");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata is unknown with reg_ack");
    end
  endfunction

  function automatic void check_slot_report(input int sc);
    offer_t offer;
    command_record_t issued;
    offer = offers[sc][2];
    issued = command_last[sc];
    if (checks_armed && dfi_in_reset() && cycle - dfi_reset_fall > 6 && (slot_grant[sc] === 1'b1 || issue_valid[sc] === 1'b1))
      fail($sformatf("sc%0d slot report shows a command during a clk_dfi reset", sc));
    if (!checks_armed || dfi_in_reset() || cycle - dfi_reset_rise < 8) return;
    if (slot_watch && issued.valid) slot_taken[sc][cycle] = 1;
    if (issue_valid[sc] !== issued.valid)
      fail($sformatf("sc%0d issue_valid %b, the DFI carried %s", sc, issue_valid[sc],
                     issued.valid ? issued.command.name() : "no command"));
    else if (issued.valid) begin
      if (issue_cmd[sc] != 3'(issued.command) || issue_rank[sc] != issued.rank ||
          ((issued.command == COMMAND_ACT || issued.command == COMMAND_RD ||
            issued.command == COMMAND_WR || issued.command == COMMAND_PREPB) &&
           issue_bank[sc] != issued.bank) ||
          ((issued.command == COMMAND_PRESB || issued.command == COMMAND_REFSB) &&
           issue_bank[sc][1:0] != issued.bank[1:0]) ||
          (issued.command == COMMAND_ACT && issue_row[sc] != issued.row))
        fail($sformatf("sc%0d issue report cmd %0d rank %0d bank %0d row %h, DFI carried %s rank %0d bank %0d row %h",
                       sc, issue_cmd[sc], issue_rank[sc], issue_bank[sc], issue_row[sc], issued.command.name(),
                       issued.rank, issued.bank, issued.row));
    end
    if (must_grant[sc] >= 0 && slot_grant[sc] !== 1'b1) begin
      fail($sformatf("sc%0d offer cmd %0d rank %0d bank %0d row %h col %0d deadline %0d (slot %0d) was legal in its slot and the one before, the slot was empty, and it was not granted",
                     sc, offer.command, offer.rank, offer.bank, offer.row, offer.col, offer.deadline, cycle - 1));
    end
    if (slot_grant[sc] === 1'b1) begin
      grants[sc]++;
      if (offer.valid && offer.tag != 0) begin
        granted_tag[offer.tag] = 1;
        grant_cycle[offer.tag] = cycle;
      end
      if (!offer.valid) fail($sformatf("sc%0d grant without an offer", sc));
      else if (!issued.valid || issued.rank != offer.rank || issued.bank != offer.bank ||
               (offer.command == 2'd0 && (issued.command != COMMAND_ACT || issued.row != offer.row)) ||
               (offer.command == 2'd1 && (issued.command != COMMAND_RD || issued.col != offer.col)) ||
               (offer.command == 2'd2 && issued.command != COMMAND_PREPB))
        fail($sformatf("sc%0d granted offer cmd %0d rank %0d bank %0d was not the command issued", sc, offer.command,
                       offer.rank, offer.bank));
    end
  endfunction

  function automatic void handle_events(input int sc);
    dram_event_t e;
    logic [31:0] key;
    bit host_read;

    // Reads of the previous cycle are classified now that the grant is known
    while (read_events[sc].size() != 0) begin
      e = read_events[sc].pop_front();
      host_read = (slot_grant[sc] === 1'b1 && offers[sc][2].command == 2'd1);
      if (!host_read) engine_read(sc, e);
    end

    forever begin
      if (sc == 0) begin
        if (u_dram0.events.size() == 0) break;
        e = u_dram0.events.pop_front();
      end else begin
        if (u_dram1.events.size() == 0) break;
        e = u_dram1.events.pop_front();
      end
      key = line_key(sc, e.address);
      case (e.kind)
        EVENT_READ: begin
          read_events[sc].push_back(e);
          if (line_rd_count.exists(key)) line_rd_count[key]++;
          else line_rd_count[key] = 1;
        end
        EVENT_WRITE_COMMAND: begin
          last_write_command[key] = e.command_cycle;
          wr_commands[sc].push_back(e.command_cycle);
          if (watched.exists(key)) line_writes[key].push_back(e.command_cycle);
        end
        EVENT_REFRESH: refresh_seen(sc, e);
        EVENT_WRITE_DATA: check_write(sc, e);
        EVENT_WRITE_LOST: begin
          line_state_t state;
          state = line_state(key);
          state.uncertain = 0;
          state.coded = e.line;
          state.data = data_of(e.line);
          state.poison = 8'hFF;
          lines[key] = state;
          if (versions.exists(key)) versions.delete(key);
        end
        default: ;
      endcase
    end
  endfunction

  // Lower bound of the entries in use: lines with a write accepted after their last WR command
  function automatic void count_occupancy();
    int count[2];
    count[0] = 0;
    count[1] = 0;
    foreach (last_accept[key]) begin
      if (!last_write_command.exists(key) || last_write_command[key] < last_accept[key]) count[key[31]]++;
    end
    for (int sc = 0; sc < 2; sc++) begin
      int rate_bound;
      occupied[sc] = count[sc];
      if (count[sc] > occupancy_max[sc]) occupancy_max[sc] = count[sc];
      // The rate limit of the last whole window of 128 clk_host cycles, which lies inside the
      // last 256, plus one line whose WR is granted but not yet on the bus
      while (wr_commands[sc].size() != 0 && wr_commands[sc][0] < cycle - 512) void'(wr_commands[sc].pop_front());
      rate_bound = (3 * wr_commands[sc].size()) / 2;
      if (rate_bound < 8) rate_bound = 8;
      if (residency_checked && checks_armed && !host_in_reset() && count[sc] > rate_bound + 1)
        fail($sformatf("sc%0d holds writes for %0d lines, over the rate limit %0d (1.5 times the %0d WRs of the last 256 clk_host cycles, at least 8)",
                       sc, count[sc], rate_bound, wr_commands[sc].size()));
      if (occupancy_limit > 0 && count[sc] > occupancy_limit)
        fail($sformatf("sc%0d holds writes for %0d lines, over the occupancy limit %0d", sc, count[sc],
                       occupancy_limit));
    end
  endfunction

  // Host port: sample before a clk_host edge, drive after it
  function automatic void host_accept();
    logic [31:0] key;
    host_write_t w;
    probe_t p;
    bit hit_expected;
    bit hit_allowed_either;
    host_edges++;

    // Probe answers
    if (host_hit_valid === 1'b1) begin
      if (probes_waiting.size() == 0) fail("host_hit_valid with no probe outstanding");
      else begin
        p = probes_waiting.pop_front();
        if (host_edges - p.accept_edge != HIT_LATENCY)
          fail($sformatf("probe answered %0d clk_host edges after acceptance, expected %0d", host_edges - p.accept_edge,
                         HIT_LATENCY));
        hit_allowed_either = 0;
        hit_expected = 1;
        if (p.serial < 0) hit_expected = 0;
        else if (covered_serial.exists(p.key) && covered_serial[p.key] >= p.serial) begin
          if (covered_command[p.key] <= p.accept_cycle - PROBE_WINDOW) hit_expected = 0;
          else if (covered_command[p.key] < p.accept_cycle) hit_allowed_either = 1;
        end else begin
          probes_answered.push_back(p);
          probe_answers.push_back(host_hit);
          hit_allowed_either = 1;
        end
        if (!hit_allowed_either && host_hit !== hit_expected)
          fail($sformatf("probe of %s accepted at %0d answered hit %b, expected %b", key_text(p.key), p.accept_cycle,
                         host_hit, hit_expected));
      end
    end
    if (host_hit_valid !== 1'b1 && host_hit === 1'b1 && !host_in_reset())
      fail("host_hit is 1 while host_hit_valid is 0");
    if (probes_waiting.size() != 0 && host_edges - probes_waiting[0].accept_edge > HIT_LATENCY) begin
      fail("probe not answered");
      void'(probes_waiting.pop_front());
    end

    if (host_req_ready === 1'b1 && host_in_reset() && cycle - (host_reset_fall == -1 ? dfi_reset_fall : host_reset_fall) > 16)
      fail("host_req_ready is 1 while the host domain is in reset");
    if (host_req_ready === 1'b1 && !host_in_reset() && cycle + 1 - host_reset_rise <= 2)
      fail("host_req_ready is 1 in the first clk_host cycle after a host reset");
    if (host_req_ready === 1'b1 && !dfi_in_reset() && cycle + 1 - dfi_reset_rise <= 34 && checks_armed)
      fail("host_req_ready is 1 within 32 clk_dfi cycles of a clk_dfi reset");
    if (!(host_req_valid && host_req_ready === 1'b1)) return;

    host_current_taken = 1;
    host_accepts++;
    if (first_accept_after_reset < 0) first_accept_after_reset = cycle + 1;
    key = line_key(address_sc(host_req_addr), address_line(host_req_addr));
    if (host_req_write) begin
      w.data = host_req_data;
      w.enables = host_req_be;
      w.accept_cycle = cycle + 1;
      w.serial = write_serial++;
      w.measured = window_open;
      pending[key].push_back(w);
      if (residency_checked) residency_watch.push_back('{key, w.serial, w.accept_cycle});
      accept_log.push_back('{key, w.serial, w.accept_cycle, reset_run() ? -1 : bank_rows_setting});
      newest_serial[key] = w.serial;
      last_accept[key] = cycle + 1;
      if (window_open && cycle + 1 < window_end) begin
        if (accepts_in_window[key[31]] == 0) first_accept_in_window[key[31]] = cycle + 1;
        accepts_in_window[key[31]]++;
        last_accept_in_window[key[31]] = cycle + 1;
      end
    end else begin
      p.key = key;
      p.accept_cycle = cycle + 1;
      p.accept_edge = host_edges;
      p.serial = newest_serial.exists(key) ? newest_serial[key] : -1;
      probes_waiting.push_back(p);
    end
  endfunction

  // A probe answered before its line's WR: a miss is wrong if the WR came clearly after acceptance
  function automatic void resolve_probes();
    for (int i = probes_answered.size() - 1; i >= 0; i--) begin
      probe_t p;
      p = probes_answered[i];
      if (!covered_serial.exists(p.key) || covered_serial[p.key] < p.serial) continue;
      if (covered_command[p.key] >= p.accept_cycle && probe_answers[i] !== 1'b1)
        fail($sformatf("probe of %s accepted at %0d missed, but its WR was issued at %0d", key_text(p.key),
                       p.accept_cycle, covered_command[p.key]));
      probes_answered.delete(i);
      probe_answers.delete(i);
    end
  endfunction

  function automatic void workload_offer();
    host_request_t r;
    line_address_t a;
    logic [31:0] key;
    bit sc;
    for (int i = 0; i < delayed.size(); i++) begin
      if (delayed_edge[i] > host_edges) continue;
      host_queue.push_back(delayed[i]);
      delayed.delete(i);
      delayed_edge.delete(i);
      i--;
    end
    if (!workload_on) return;
    if (host_edges % 4 != 0 && host_edges % 4 != 2) return;
    sc = (host_edges % 4 == 2);
    do begin
      a = random_address();
      key = line_key(sc, a);
    end while (workload_used.exists(key) || lines.exists(key));
    workload_used[key] = 1;
    r.write = 1;
    r.address = host_address(sc, a);
    r.enables = random_partial();
    r.data = random_line();
    host_queue.push_back(r);
    workload_lines++;
  endfunction

  function automatic void host_drive();
    if (!host_current_valid || host_current_taken) begin
      host_current_taken = 0;
      host_current_valid = (host_queue.size() != 0);
      if (host_current_valid) host_current = host_queue.pop_front();
    end
    host_req_valid = host_current_valid;
    host_req_write = host_current.write;
    host_req_addr = host_current.address;
    host_req_be = host_current.enables;
    host_req_data = host_current.data;
  endfunction

  // Register port: sample before a clk_reg edge, drive after it
  function automatic void reg_sample();
    // The request is dropped at the reset pin, and an answer may still leave before the synchronized reset acts
    if (reg_ack === 1'b1 && !reg_req) begin
      if (cycle - reg_reset_fall > 16) fail("reg_ack with no request");
    end else if (reg_ack === 1'b1) begin
      reg_result = reg_rdata;
      reg_done = 1;
      reg_drop = 1;
    end
    if (reg_ack === 1'b1 && rst_reg_n === 1'b0 && cycle - reg_reset_fall > 16)
      fail("reg_ack while the register domain is in reset");
    if (reg_ack === 1'b1 && cycle + 1 - dfi_reset_rise <= 34)
      fail("reg_ack within 32 clk_dfi cycles of a clk_dfi reset");
  endfunction

  function automatic void reg_drive();
    if (reg_drop) begin
      reg_req = 0;
      reg_drop = 0;
      reg_busy = 0;
    end
  endfunction

  // Slot offers
  function automatic command_t offer_command(input logic [1:0] command);
    case (command)
      2'd0: return COMMAND_ACT;
      2'd1: return COMMAND_RD;
      2'd2: return COMMAND_PREPB;
      default: return COMMAND_NONE;
    endcase
  endfunction

  function automatic int offer_legal(input int sc, input offer_t o, input int at);
    if (!o.valid) return 0;
    if (sc == 0) return u_dram0.legal(offer_command(o.command), o.rank, o.bank, at);
    return u_dram1.legal(offer_command(o.command), o.rank, o.bank, at);
  endfunction

  function automatic bit bank_is_open(input int sc, input int r, input int b);
    return sc == 0 ? u_dram0.bank_open[r][b] : u_dram1.bank_open[r][b];
  endfunction

  function automatic logic [17:0] bank_open_row(input int sc, input int r, input int b);
    return sc == 0 ? u_dram0.bank_row[r][b] : u_dram1.bank_row[r][b];
  endfunction

  // An offer that the DRAM model finds legal two cycles ahead, tried in random order
  function automatic offer_t legal_offer(input int sc, input logic [7:0] deadline);
    offer_t o;
    int open_count;
    o.valid = 1;
    o.deadline = deadline;
    o.col = 7'(random32());
    o.tag = 0;
    open_count = 0;
    for (int r = 0; r < 2; r++) for (int b = 0; b < 32; b++) open_count += bank_is_open(sc, r, b);
    for (int attempt = 0; attempt < 24; attempt++) begin
      o.rank = random32() & 1;
      o.bank = 5'(random32());
      if (bank_is_open(sc, o.rank, o.bank)) begin
        o.row = bank_open_row(sc, o.rank, o.bank);
        o.command = (open_count > 12 || random_range(0, 3) == 0) ? 2'd2 : 2'd1;
      end else begin
        o.row = 18'(random_range(0, 7));
        o.command = 2'd0;
      end
      if (offer_legal(sc, o, cycle + 2) == 1) return o;
    end
    o.command = 2'd2;
    return o;
  endfunction

  // Deadline 0 or 1 and legal in its slot and the slot before. It goes to the other rank than the offer
  // before, and is no RD after a RD, so that the one-cycle mask does not refuse it after that offer.
  function automatic offer_t steady_offer(input int sc);
    offer_t o;
    offer_t first;
    for (int attempt = 0; attempt < 16; attempt++) begin
      o = legal_offer(sc, 8'(random_range(0, 1)));
      if (attempt == 0) first = o;
      if (offer_legal(sc, o, cycle + 1) == 1 && offer_legal(sc, o, cycle + 2) == 1 &&
          !(offers[sc][1].valid && (o.rank == offers[sc][1].rank ||
                                    (o.command == 2'd1 && offers[sc][1].command == 2'd1))))
        return o;
    end
    return first;
  endfunction

  function automatic offer_t make_offer(input int sc);
    offer_t o;
    int r;
    int b;
    o.valid = 0;
    o.command = 0;
    o.rank = 0;
    o.bank = 0;
    o.row = 0;
    o.col = 0;
    o.deadline = 0;
    o.tag = 0;
    if (offer_mode == OFFERS_NONE) return o;
    if (offer_mode == OFFERS_SCRIPT) begin
      if (scripted[sc].size() != 0) o = scripted[sc].pop_front();
      return o;
    end
    if (offer_mode == OFFERS_ACT_STREAM || offer_mode == OFFERS_CAS_STREAM) return stream_offer(sc);
    if (offer_mode == OFFERS_HOG) return legal_offer(sc, hog_deadline);
    if (offer_mode == OFFERS_STEADY) return steady_offer(sc);
    if (random_range(0, 99) >= offer_percent) return o;
    if (random_range(0, 1) == 0) return legal_offer(sc, 8'(random32()));
    r = random32() & 1;
    b = random_range(0, 31);
    o.valid = 1;
    o.rank = r;
    o.bank = b;
    o.deadline = 8'(random32());
    o.col = 7'(random32());
    o.row = 18'(random_range(0, 3));
    if (sc == 0 ? u_dram0.bank_open[r][b] : u_dram1.bank_open[r][b]) begin
      o.command = (random_range(0, 3) == 0) ? 2'd2 : 2'd1;
      o.row = sc == 0 ? u_dram0.bank_row[r][b] : u_dram1.bank_row[r][b];
    end else begin
      o.command = (random_range(0, 7) == 0) ? 2'd1 : 2'd0;
    end
    return o;
  endfunction

  function automatic void slot_drive();
    for (int sc = 0; sc < 2; sc++) begin
      for (int i = 3; i > 0; i--) offers[sc][i] = offers[sc][i - 1];
      offers[sc][0] = make_offer(sc);
      if (offers[sc][0].valid) offers_made[sc]++;
      offer_valid[sc] = offers[sc][0].valid;
      offer_cmd[sc] = offers[sc][0].command;
      offer_rank[sc] = offers[sc][0].rank;
      offer_bank[sc] = offers[sc][0].bank;
      offer_row[sc] = offers[sc][0].row;
      offer_col[sc] = offers[sc][0].col;
      offer_deadline[sc] = offers[sc][0].deadline;
    end
  endfunction

  // Urgent refresh holds every offer and engine command to its rank, PRE included
  function automatic void check_urgent_hold(input int sc, input command_record_t issued);
    if (!urgent_watch || !issued.valid || urgent_seen[sc][issued.rank] < 0) return;
    if (issued.command == COMMAND_ACT || issued.command == COMMAND_RD || issued.command == COMMAND_WR ||
        issued.command == COMMAND_PREPB)
      fail($sformatf("sc%0d %s to rank %0d while its refresh is urgent (four postponed seen by the status read from %0d to %0d)",
                     sc, issued.command.name(), issued.rank, urgent_start[sc][issued.rank],
                     urgent_seen[sc][issued.rank]));
  endfunction

  // A refresh that is not urgent starts (its PREsb or PREab, or its REF where the banks are
  // already closed) on no bank that a host write accepted REFRESH_START_SLACK clk_dfi cycles before
  // still waits for, while at most one refresh is owed and in the first 512 cycles of its interval.
  // Runs with host resets are not judged, since their dropped writes stay pending here.
  localparam int REFRESH_START_SLACK = 16;
  int refresh_starts_judged;

  function automatic void check_refresh_start(input int sc, input command_record_t issued);
    line_address_t a;
    bit urgent;
    if (reset_run() || dfi_in_reset() || !issued.valid || refresh_prepared[sc][issued.rank] >= 0) return;
    if (!(issued.command inside {COMMAND_PRESB, COMMAND_PREAB, COMMAND_REFSB, COMMAND_REFAB})) return;
    urgent = (sc == 0) ? u_dram0.refresh_may_be_urgent(issued.rank) : u_dram1.refresh_may_be_urgent(issued.rank);
    if (urgent || urgent_seen[sc][issued.rank] >= 0) return;
    if ((sc == 0) ? u_dram0.refresh_may_skip_lines(issued.rank) : u_dram1.refresh_may_skip_lines(issued.rank)) return;
    refresh_starts_judged++;
    foreach (pending[key]) begin
      if (pending[key].size() == 0 || int'(key[31]) != sc) continue;
      a = key_address(key);
      if (a.rank != issued.rank) continue;
      if ((issued.command == COMMAND_PRESB || issued.command == COMMAND_REFSB) && a.bank[1:0] != issued.bank[1:0])
        continue;
      if (pending[key][0].accept_cycle > cycle - REFRESH_START_SLACK) continue;
      fail($sformatf("refresh start: sc%0d %s rank %0d bank %0d in cycle %0d while the write to %s accepted at cycle %0d waits",
                     sc, issued.command.name(), issued.rank, issued.bank, cycle, key_text(key),
                     pending[key][0].accept_cycle));
      return;
    end
  endfunction

  // No ACT, from the engine or an offer, to a bank that a refresh has prepared until that refresh
  function automatic void check_prepared_act(input int sc, input command_record_t issued);
    int prepared;
    if (!issued.valid || issued.command != COMMAND_ACT) return;
    prepared = refresh_prepared[sc][issued.rank];
    if (prepared == 4 || prepared == int'(issued.bank[1:0]))
      fail($sformatf("sc%0d ACT rank %0d bank %0d with its refresh prepared by the %s of cycle %0d and not yet issued",
                     sc, issued.rank, issued.bank, prepared == 4 ? "PREab" : "PREsb", refresh_prepared_at[sc][issued.rank]));
  endfunction

  function automatic void refresh_seen(input int sc, input dram_event_t e);
    bit r;
    r = e.address.rank;
    last_refresh[sc][r] = e.command_cycle;

    // Idle with four refreshes pulled in, each refresh follows its interval tick at once
    if (refresh_spacing_on && (!timing.same_bank || e.address.bank[1:0] == 2'd0)) begin
      if (refresh_spacing_at[sc][r] >= 0 && e.command_cycle - refresh_spacing_at[sc][r] > timing.t_refi / 2) begin
        if (refresh_spacing_settled[sc][r]) begin
          refresh_spacing_checked[sc][r]++;
          if (e.command_cycle - refresh_spacing_at[sc][r] != timing.t_refi)
            fail($sformatf("sc%0d rank %0d idle refreshes %0d clk_dfi cycles apart, expected tREFI %0d", sc, r,
                           e.command_cycle - refresh_spacing_at[sc][r], timing.t_refi));
        end
        refresh_spacing_settled[sc][r] = 1;
      end
      refresh_spacing_at[sc][r] = e.command_cycle;
    end
    if (urgent_seen[sc][r] < 0) return;
    if (timing.same_bank && e.address.bank[1:0] != 2'd3) return;
    if (e.command_cycle - urgent_seen[sc][r] > urgent_latency_max)
      urgent_latency_max = e.command_cycle - urgent_seen[sc][r];
    if (e.command_cycle - urgent_seen[sc][r] > timing.t_refi)
      fail($sformatf("sc%0d rank %0d refreshed %0d cycles after its refresh was seen urgent, more than tREFI", sc, r,
                     e.command_cycle - urgent_seen[sc][r]));
    urgent_seen[sc][r] = -1;
  endfunction

  // Streams that keep a rank busy so that its refresh is postponed to the limit
  function automatic offer_t stream_offer(input int sc);
    offer_t o;
    int open_count;
    o.valid = 0;
    o.command = 0;
    o.rank = 0;
    o.bank = 0;
    o.row = 0;
    o.col = 7'(random32());
    o.deadline = 0;
    o.tag = 0;
    if (sc != 0) return o;
    o.valid = 1;
    if (offer_mode == OFFERS_ACT_STREAM) begin
      for (int attempt = 0; attempt < 32; attempt++) begin
        o.rank = stream_ranks[0] && stream_ranks[1] ? random32() & 1 : stream_ranks[1];
        o.bank = 5'(random32());
        o.row = 18'(random_range(0, 7));
        o.command = 2'd0;
        if (!bank_is_open(sc, o.rank, o.bank) && offer_legal(sc, o, cycle + 2) == 1) return o;
      end
      for (int attempt = 0; attempt < 32; attempt++) begin
        o.rank = stream_ranks[0] && stream_ranks[1] ? random32() & 1 : stream_ranks[1];
        o.bank = 5'(random32());
        o.command = 2'd2;
        if (bank_is_open(sc, o.rank, o.bank) && offer_legal(sc, o, cycle + 2) == 1) return o;
      end
      o.valid = 0;
      return o;
    end
    open_count = 0;
    for (int b = 0; b < 32; b++) open_count += bank_is_open(sc, 0, b);
    o.rank = 0;
    o.deadline = 200;
    for (int attempt = 0; attempt < 32; attempt++) begin
      o.bank = 5'(random32());
      o.command = 2'd1;
      if (bank_is_open(sc, 0, o.bank) && offer_legal(sc, o, cycle + 2) == 1) begin
        o.row = bank_open_row(sc, 0, o.bank);
        return o;
      end
    end
    o.valid = 0;
    if (open_count >= 4) return o;
    o.valid = 1;
    for (int attempt = 0; attempt < 32; attempt++) begin
      o.bank = 5'(random32());
      o.row = 18'(random_range(0, 7));
      o.command = 2'd0;
      if (!bank_is_open(sc, 0, o.bank) && offer_legal(sc, o, cycle + 2) == 1) return o;
    end
    o.valid = 0;
    return o;
  endfunction

  function automatic void monitor();
    logic edge_host;
    logic edge_reg;
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end

    // Edges that close this cycle, from the phase outputs sampled in it
    edge_host = phase_host === 1'b1;
    edge_reg = phase_reg === 1'b1;
    check_host_reset_ready();
    count_release_edges();
    check_divided_outputs(phase_host_last === 1'b1, phase_reg_history[0] === 1'b1);
    check_phases();
    check_unknown_outputs();
    check_overdue();
    check_bank_rows();

    // Outputs are judged only once the power-up reset has acted
    if (cycle <= 3) begin
      slot_drive();
      return;
    end

    for (int sc = 0; sc < 2; sc++) check_slot_report(sc);
    for (int sc = 0; sc < 2; sc++) begin
      legal_now[sc] = offer_legal(sc, offers[sc][1], cycle);
      legal_next[sc] = offer_legal(sc, offers[sc][0], cycle);
    end
    // The DFI deselects from the fifth clk_dfi edge after rst_dfi_n falls
    u_dram0.step(cycle, dfi_in_reset() && cycle - dfi_reset_fall > 4);
    u_dram1.step(cycle, dfi_in_reset() && cycle - dfi_reset_fall > 4);
    for (int sc = 0; sc < 2; sc++) begin
      command_record_t issued;
      command_record_t previous;
      bit masked;
      bit urgent;
      bit eligible;
      issued = (sc == 0) ? u_dram0.last_command : u_dram1.last_command;
      previous = command_last[sc];
      check_urgent_hold(sc, issued);

      // Whole-rank mask after any command, and RD or WR after a RD or WR on the subchannel
      masked = previous.valid && (previous.rank == offers[sc][1].rank ||
                                  (offers[sc][1].command == 2'd1 &&
                                   (previous.command == COMMAND_RD || previous.command == COMMAND_WR)));
      urgent = (sc == 0) ? u_dram0.refresh_may_be_urgent(offers[sc][1].rank) :
                           u_dram1.refresh_may_be_urgent(offers[sc][1].rank);
      urgent = urgent || urgent_seen[sc][offers[sc][1].rank] >= 0;

      // ACTs to the banks of a prepared refresh are held until it is issued
      if (offers[sc][1].command == 2'd0 &&
          (refresh_prepared[sc][offers[sc][1].rank] == 4 ||
           refresh_prepared[sc][offers[sc][1].rank] == int'(offers[sc][1].bank[1:0])))
        urgent = 1'b1;
      if (!dfi_in_reset()) check_prepared_act(sc, issued);
      check_refresh_start(sc, issued);
      if (dfi_in_reset() || !timing.refresh_enable) begin
        refresh_prepared[sc][0] = -1;
        refresh_prepared[sc][1] = -1;
      end else if (issued.valid) begin
        case (issued.command)
          COMMAND_PRESB: refresh_prepared[sc][issued.rank] = int'(issued.bank[1:0]);
          COMMAND_PREAB: refresh_prepared[sc][issued.rank] = 4;
          COMMAND_REFSB, COMMAND_REFAB: refresh_prepared[sc][issued.rank] = -1;
          default: ;
        endcase
        if (issued.command == COMMAND_PRESB || issued.command == COMMAND_PREAB) begin
          refresh_prepared_at[sc][issued.rank] = cycle;
          refresh_preparations[sc]++;
        end
      end
      eligible = offers[sc][1].valid && legal_now[sc] == 1 && offer_legal_early[sc] == 1 && !masked && !urgent &&
                 checks_armed && !dfi_in_reset() && cycle - dfi_reset_rise > 16;
      must_grant[sc] = (eligible && !issued.valid) ? cycle : -1;
      if (eligible && refresh_end_at[sc][offers[sc][1].rank] == cycle - 2) refresh_end_offers++;
      if (issued.valid && (issued.command == COMMAND_REFAB ||
                           (issued.command == COMMAND_REFSB && issued.bank[1:0] == 2'd3)))
        refresh_end_at[sc][issued.rank] = cycle;
      offer_legal_early[sc] = legal_next[sc];
    end
    command_last[0] = u_dram0.last_command;
    command_last[1] = u_dram1.last_command;
    for (int sc = 0; sc < 2; sc++) handle_events(sc);
    resolve_probes();
    count_occupancy();

    // Probes accepted before a reset get no answer once the reset acts
    if (host_in_reset() && cycle - (host_reset_fall == -1 ? dfi_reset_fall : host_reset_fall) > 8)
      probes_waiting.delete();

    // Ports of the divided clocks follow the phase outputs once the clk_dfi domain runs
    if (checks_armed && !dfi_in_reset()) begin
      if (edge_host) begin
        host_accept();
        workload_offer();
      end else begin
        host_drive();
      end
      if (edge_reg) reg_sample();
      else if (phase_reg_history[1] === 1'b1) reg_drive();
    end
    slot_drive();
  endfunction

  always @(negedge clk_dfi) monitor();
  always @(posedge clk_dfi) host_pin_at_edge = rst_host_n;

  // TEST SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_dfi);
  endtask

  task automatic wait_host_edges(input int count);
    int target;
    target = host_edges + count;
    while (host_edges < target) @(negedge clk_dfi);
  endtask

  task automatic host_write(input bit sc, input line_address_t a, input logic [63:0] enables, input data_line_t data);
    host_request_t r;
    r.write = 1;
    r.address = host_address(sc, a);
    r.enables = enables;
    r.data = data;
    host_queue.push_back(r);
  endtask

  task automatic host_probe(input bit sc, input line_address_t a);
    host_request_t r;
    r.write = 0;
    r.address = host_address(sc, a);
    r.enables = 0;
    r.data = random_line();
    host_queue.push_back(r);
  endtask

  task automatic wait_host_sent(input int limit = 20000);
    int start;
    start = cycle;
    while ((host_queue.size() != 0 || (host_current_valid && !host_current_taken)) && cycle - start < limit)
      @(negedge clk_dfi);
    if (cycle - start >= limit) fail($sformatf("host port accepted nothing for %0d cycles", limit));
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int start;
    while (reg_busy) @(negedge clk_dfi);
    // Requests start just after a clk_reg edge
    while (!(phase_reg_history[0] === 1'b1)) @(negedge clk_dfi);
    reg_busy = 1;
    reg_done = 0;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start = cycle;
    while (!reg_done && cycle - start < 4000 && !reg_aborted) begin
      @(negedge clk_dfi);

      // A request raised while the register domain was in reset is never answered: drop it and raise it again
      if (!reg_done && !reg_aborted && cycle - start > 4 * REG_ACK_LIMIT + 8 && reg_domain_reset_near(start)) begin
        reg_req = 0;
        wait_cycles(8);
        while (!(phase_reg_history[0] === 1'b1)) @(negedge clk_dfi);
        if (reg_aborted) break;
        reg_req = 1;
        start = cycle;
      end
    end
    if (reg_done && cycle - start > 4 * REG_ACK_LIMIT + 8 && reg_reset_rise < start && dfi_reset_rise < start)
      fail($sformatf("register access to %h took %0d clk_dfi cycles", address, cycle - start));
    if (reg_aborted) begin
      reg_aborted = 0;
      result = 0;
      return;
    end
    if (!reg_done) begin
      fail($sformatf("register access to %h never acknowledged", address));
      reg_req = 0;
      reg_busy = 0;
    end
    result = reg_result;
    while (reg_busy) @(negedge clk_dfi);
  endtask

  // The register domain leaves reset about 56 clk_dfi cycles after rst_dfi_n and 16 after rst_reg_n rises
  function automatic bit reg_domain_reset_near(input int start);
    return rst_dfi_n !== 1'b1 || rst_reg_n !== 1'b1 || start - dfi_reset_rise < 72 || start - reg_reset_rise < 24 ||
           dfi_reset_fall >= start || reg_reset_fall >= start;
  endfunction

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

  function automatic bit engine_busy();
    return pending.size() != 0 || u_dram0.write_in_flight() || u_dram1.write_in_flight() ||
           u_dram0.read_in_flight() || u_dram1.read_in_flight() || host_queue.size() != 0 ||
           (host_current_valid && !host_current_taken);
  endfunction

  task automatic drain(input int limit = 60000);
    int start;
    start = cycle;
    while (engine_busy() && cycle - start < limit) @(negedge clk_dfi);
    if (engine_busy()) begin
      foreach (pending[key])
        fail($sformatf("%0d writes to %s never reached DRAM", pending[key].size(), key_text(key)));
    end
    wait_cycles(64);
  endtask

  // Every line the testbench knows must hold exactly its expected content
  task automatic check_dram(input string what);
    coded_line_t stored;
    int checked;
    int wrong;
    checked = 0;
    wrong = 0;
    foreach (lines[key]) begin
      stored = dram_peek(key);
      checked++;
      if (stored !== lines[key].coded) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("%s: DRAM content of %s is not the expected line (data %s, poison %b)", what, key_text(key),
                         data_of(stored) == lines[key].data ? "equal" : "differs", lines[key].poison));
      end
    end
    foreach (pending[key])
      fail($sformatf("%s: %0d writes to %s are still pending", what, pending[key].size(), key_text(key)));
    $display("[%0d] %s: %0d lines checked in DRAM, %0d wrong", cycle, what, checked, wrong);
  endtask

  task automatic check_status_clean(input string what);
    reg_expect(REG_DFI_STATUS, 32'h3, 32'h0, {what, ": write data missing"});
  endtask

  // RESETS
  task automatic set_reset_pins(input bit dfi, input bit host, input bit reg_domain);
    $display("[%0d] reset pins down:%s%s%s", cycle, dfi ? " rst_dfi_n" : "", host ? " rst_host_n" : "",
             reg_domain ? " rst_reg_n" : "");
    if (dfi) begin
      rst_dfi_n = 0;
      dfi_reset_fall = cycle;
      make_uncertain();
    end
    if (host) begin
      rst_host_n = 0;
      host_reset_fall = cycle;
      make_uncertain();
    end
    if (dfi || host) begin
      expected_log[0].delete();
      expected_log[1].delete();
      expected_corrected = 0;
      expected_uncorrectable = 0;
      expected_uncorrectable_sc[0] = 0;
      expected_uncorrectable_sc[1] = 0;
    end
    if (dfi || host) begin
      host_queue.delete();
      host_current_valid = 0;
      host_req_valid = 0;
      workload_on = 0;
    end
    if (reg_domain) rst_reg_n = 0;
    if (reg_domain || dfi) begin
      if (reg_busy) reg_aborted = 1;
      reg_req = 0;
      reg_busy = 0;
      reg_drop = 0;
      reg_reset_fall = cycle;
    end
  endtask

  task automatic release_reset_pins(input bit dfi, input bit host, input bit reg_domain);
    $display("[%0d] reset pins up:%s%s%s", cycle, dfi ? " rst_dfi_n" : "", host ? " rst_host_n" : "",
             reg_domain ? " rst_reg_n" : "");
    if (dfi) begin
      rst_dfi_n = 1;
      dfi_reset_fall = -1;
      dfi_reset_rise = cycle;
      for (int sc = 0; sc < 2; sc++) for (int i = 0; i < 4; i++) offers[sc][i].valid = 0;
    end
    if (host) begin
      rst_host_n = 1;
      host_reset_fall = -1;
      host_reset_rise = cycle;
    end
    if (reg_domain) begin
      rst_reg_n = 1;
      reg_reset_rise = cycle;
    end
    if (dfi || host) first_accept_after_reset = -1;
  endtask

  // Wait until the host port is ready again and every reset has settled
  task automatic wait_ready(input string what, input int limit = 4000);
    int start;
    start = cycle;
    while (!(host_req_ready === 1'b1) && cycle - start < limit) @(negedge clk_dfi);
    if (!(host_req_ready === 1'b1)) fail($sformatf("%s: host_req_ready did not return within %0d cycles", what, limit));
    else $display("[%0d] %s: host_req_ready after %0d clk_dfi cycles", cycle, what, cycle - start);
    wait_cycles(8);
  endtask

  // CONFIGURATION
  task automatic program_timing(input timing_t t);
    timing = t;
    u_dram0.set_timing(t);
    u_dram1.set_timing(t);
  endtask

  task automatic write_mark(input bit sc, input logic [7:0] region, input bit valid, input int device);
    reg_write32(REG_MARK_INDEX, {23'd0, sc, region});
    reg_write32(REG_MARK_DATA, {valid, 27'd0, 4'(device)});
    marks[sc][region] = {valid, 4'(device)};
  endtask

  // With newest above 0, only that many of the latest records are read back
  task automatic check_log(input string what, input int newest = 0);
    logic [31:0] head;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] count;
    int total;
    int held;
    int first;
    int index;
    logic [63:0] record;
    logic [63:0] mask;
    for (int sc = 0; sc < 2; sc++) begin
      total = expected_log[sc].size();
      held = total > 256 ? 256 : total;
      reg_read32(sc ? REG_LOG_HEAD1 : REG_LOG_HEAD0, head);
      if (head[7:0] != 8'(total % 256) || head[16:8] != 9'(held))
        fail($sformatf("%s: sc%0d LOG_HEAD next %0d held %0d, expected %0d and %0d", what, sc, head[7:0],
                       head[16:8], total % 256, held));
      first = (newest > 0 && newest < held) ? total - newest : total - held;
      for (int n = first; n < total; n++) begin
        index = n % 256;
        reg_write32(REG_LOG_INDEX, {23'd0, 1'(sc), 8'(index)});
        reg_read32(REG_LOG_DATA_LO, low);
        reg_read32(REG_LOG_DATA_HI, high);
        record = {high, low};
        mask = 64'hFFFF_FFFF_FFFF_FFFF;
        if (expected_log[sc][n][1:0] == 2'd2) mask[6:3] = 4'b0000;
        if ((record & mask) !== (expected_log[sc][n] & mask))
          fail($sformatf("%s: sc%0d log record %0d (index %0d) is %h, expected %h", what, sc, n, index, record,
                         expected_log[sc][n]));
      end
    end
    reg_read32(REG_ERR_COUNT, count);
    if (count[15:0] != 16'(expected_corrected > 65535 ? 65535 : expected_corrected) ||
        count[31:16] != 16'(expected_uncorrectable > 65535 ? 65535 : expected_uncorrectable))
      fail($sformatf("%s: ERR_COUNT corrected %0d uncorrectable %0d, expected %0d and %0d", what, count[15:0],
                     count[31:16], expected_corrected, expected_uncorrectable));
    $display("[%0d] %s: log %0d and %0d records, %0d corrected, %0d uncorrectable", cycle, what,
             expected_log[0].size(), expected_log[1].size(), expected_corrected, expected_uncorrectable);
  endtask

  // TESTS
  // Sustained partial writes, one per subchannel every four clk_host cycles
  task automatic test_workload();
    logic [31:0] value;
    int limit;
    int start;
    bit reached;
    real interval[2];
    real worst;

    // The limit keeps the longest residency under 256 at the batch length of the drain
    reg_read32(REG_MERGE_CTRL, value);
    limit = WORKLOAD_LIMIT < HOST_ENTRIES ? WORKLOAD_LIMIT : HOST_ENTRIES;
    reg_write32(REG_MERGE_CTRL, {value[31:7], 7'(limit)});
    reg_read32(REG_MERGE_CTRL, value);
    $display("MERGE_CTRL %h after writing the occupancy limit %0d", value, limit);
    occupancy_limit = limit;
    workload_on = 1;
    start = cycle;
    reached = 0;
    while (!reached && cycle - start < 12000) begin
      reg_read32(REG_MERGE_STATUS, value);
      if (int'(value[6:0]) >= limit || int'(value[14:8]) >= limit) begin
        reached = 1;
        $display("[%0d] occupancy reached its limit of %0d (sc0 %0d, sc1 %0d)", cycle, limit, value[6:0],
                 value[14:8]);
      end
    end
    if (!reached)
      $display("[%0d] occupancy stayed below its limit of %0d (bench count %0d, %0d)", cycle, limit,
               occupancy_max[0], occupancy_max[1]);

    // Refresh pulled in while the buffer filled covers up to four intervals, during which no refresh
    // would fall in the window. The window therefore opens four intervals later, at the steady rate.
    start = cycle;
    while (cycle - start < 4 * timing.t_refi) @(negedge clk_dfi);
    window_open = 1;
    window_start = cycle;
    $display("[%0d] window opens, four refresh intervals after the fill", cycle);
    window_end = window_start + 4 * timing.t_refi;
    while (cycle < window_end) @(negedge clk_dfi);
    workload_on = 0;
    window_open = 0;
    $display("[%0d] window of %0d clk_dfi cycles closed, %0d lines offered, %0d left unsent", cycle,
             window_end - window_start, workload_lines, host_queue.size());
    host_queue.delete();
    drain();
    check_dram("workload");
    check_status_clean("workload");

    worst = 0;
    for (int sc = 0; sc < 2; sc++) begin
      if (accepts_in_window[sc] > 1)
        interval[sc] = (last_accept_in_window[sc] - first_accept_in_window[sc]) / 2.0 / (accepts_in_window[sc] - 1);
      else interval[sc] = 1.0e9;
      $display("sc%0d: %0d partial writes accepted in the window, mean interval %0.3f clk_host cycles", sc,
               accepts_in_window[sc], interval[sc]);
      if (interval[sc] > worst) worst = interval[sc];
    end
    $display("FIGURE partial_write_cycles %0.3f", worst);
    $display("FIGURE residency_max_cycles %0.1f", residency_max);
    if (worst > 4.0) $display("partial_write_cycles %0.3f misses its target of 4.0", worst);
  endtask

  // Full and partial writes, coalescing, probes
  task automatic test_writes();
    line_address_t pool[2][$];
    line_address_t a;
    bit sc;
    int start;
    int accepted;
    real rate;

    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 40; i++) pool[s].push_back(random_address());

    // Random mix with coalescing and probes right behind writes
    for (int i = 0; i < 600; i++) begin
      sc = random32() & 1;
      a = pool[sc][random_range(0, 39)];
      case (random_range(0, 9))
        0, 1: host_write(sc, a, 64'hFFFF_FFFF_FFFF_FFFF, random_line());
        2, 3, 4: host_write(sc, a, random_partial(), random_line());
        5: begin
          host_write(sc, a, random_partial(), random_line());
          host_probe(sc, a);
        end
        6: host_probe(sc, a);
        7: host_probe(sc, random_address());
        default: begin
          host_write(sc, a, random_partial(), random_line());
          host_write(sc, a, random_partial(), random_line());
        end
      endcase
      if (random_range(0, 3) == 0) wait_host_sent();
      if (random_range(0, 7) == 0) wait_host_edges(random_range(1, 40));
    end
    drain();
    check_dram("mixed writes and probes");

    // Two writes that fill a line in consecutive cycles from an idle buffer: the second one's
    // mask merges the first one's, which the mask macro cannot show yet, so the line is full
    // and goes out without an RMW read
    for (int i = 0; i < 8; i++) begin
      logic [31:0] key;
      int reads_before;
      logic [63:0] low;
      sc = i & 1;
      a = random_address();
      key = line_key(sc, a);
      reads_before = line_rd_count.exists(key) ? line_rd_count[key] : 0;
      low = {32'h0, random32()} | 64'h1;
      host_write(sc, a, low, random_line());
      host_write(sc, a, ~low, random_line());
      wait_host_sent();
      drain();
      if (!last_accept.exists(key) || !last_write_command.exists(key))
        fail($sformatf("back-to-back fill of %s: the writes did not reach DRAM", key_text(key)));
      else if ((line_rd_count.exists(key) ? line_rd_count[key] : 0) != reads_before)
        fail($sformatf("back-to-back fill of %s: the line filled by two writes in consecutive cycles had an RMW read",
                       key_text(key)));
    end
    check_dram("back-to-back fills");

    // Probes of lines whose entries the drain has closed
    for (int i = 0; i < 24; i++) begin
      sc = i & 1;
      a = random_address();
      watch_key = line_key(sc, a);
      watch_read_cycle = -1;
      host_write(sc, a, random_partial(), random_line());
      wait_host_sent();
      start = cycle;
      while (watch_read_cycle < 0 && cycle - start < 4000) @(negedge clk_dfi);
      if (watch_read_cycle < 0) fail($sformatf("no RMW read of %s", address_text(sc, a)));
      for (int j = 0; j < random_range(1, 6); j++) host_probe(sc, a);
      if (i % 3 == 0) host_write(sc, a, random_partial(), random_line());
      host_probe(sc, a);
      wait_host_sent();
      wait_host_edges(random_range(0, 20));
    end
    watch_key = 32'hFFFF_FFFF;
    drain();
    check_dram("probes of closed entries");

    // Two writes to one line at every spacing
    for (int spacing = 0; spacing < 48; spacing++) begin
      sc = spacing & 1;
      a = random_address();
      host_write(sc, a, random_partial(), random_line());
      wait_host_sent();
      wait_host_edges(spacing);
      host_write(sc, a, random_partial(), random_line());
      host_probe(sc, a);
      if (spacing % 4 == 0) begin
        wait_host_sent();
        wait_host_edges(spacing / 2);
        host_write(sc, a, 64'hFFFF_FFFF_FFFF_FFFF, random_line());
      end
    end
    drain();
    check_dram("writes at every spacing");

    // Full lines at the channel peak, alternating subchannels
    start = host_accepts;
    for (int i = 0; i < 400; i++) host_write(i & 1, random_address(), 64'hFFFF_FFFF_FFFF_FFFF, random_line());
    accepted = host_edges;
    wait_host_sent();
    rate = real'(host_edges - accepted) / 400.0;
    $display("FIGURE full_write_cycles %0.3f", rate * 2.0);
    drain();
    check_dram("full lines at peak rate");
    test_merge_cases();
    check_status_clean("writes");
  endtask

  function automatic line_address_t fresh_address(input bit sc);
    line_address_t a;
    do a = random_address(); while (lines.exists(line_key(sc, a)) || pending.exists(line_key(sc, a)));
    return a;
  endfunction

  // Cases from the merge-entry model
  task automatic test_merge_cases();
    line_address_t a;
    logic [31:0] key;
    bit sc;
    int start;
    int probes;
    int write_count;
    int ordered;

    // merge_write_after_select: the second write at every offset around the drain's selection
    for (int spacing = 8; spacing <= 28; spacing++) begin
      for (int s = 0; s < 2; s++) begin
        a = fresh_address(s);
        host_write(s, a, 64'h0000_0000_0000_00F0 << (8 * (spacing % 7)), random_line());
        wait_host_sent();
        wait_host_edges(spacing);
        host_write(s, a, 64'h0F00_0000_0000_0000 >> (8 * (spacing % 5)), random_line());
      end
      wait_host_sent();
    end
    drain();
    check_dram("merge_write_after_select");

    // merge_probe_closed_entry: a probe in every cycle from the write until its WR
    probes = 0;
    for (int i = 0; i < 8; i++) begin
      sc = i & 1;
      a = fresh_address(sc);
      key = line_key(sc, a);
      host_write(sc, a, random_partial(), random_line());
      wait_host_sent();
      start = cycle;
      while ((!last_write_command.exists(key) || last_write_command[key] < start) && cycle - start < 4000) begin
        if (host_queue.size() < 2) begin
          host_probe(sc, a);
          probes++;
        end
        wait_host_edges(1);
      end
      if (cycle - start >= 4000) fail($sformatf("merge_probe_closed_entry: no WR of %s", key_text(key)));
      wait_host_sent();
      wait_host_edges(12);
    end
    drain();
    check_dram("merge_probe_closed_entry");
    $display("[%0d] merge_probe_closed_entry: %0d probes", cycle, probes);

    // merge_newer_entry_order: a write on another byte after the RMW read, before its return
    ordered = 0;
    for (int i = 0; i < 12; i++) begin
      sc = i & 1;
      a = fresh_address(sc);
      key = line_key(sc, a);
      watched[key] = 1;
      host_write(sc, a, 64'h1 << (i % 8), random_line());
      wait_host_sent();
      start = cycle;
      while (line_reads[key].size() == 0 && cycle - start < 4000) @(negedge clk_dfi);
      host_write(sc, a, 64'h100 << (i % 8), random_line());
      wait_host_sent();
      drain();
      write_count = line_writes[key].size();
      if (write_count != 2)
        fail($sformatf("merge_newer_entry_order: %s had %0d WRs for a write after its RMW read, expected 2",
                       key_text(key), write_count));
      else if (line_reads[key].size() >= 2 && line_reads[key][1] < line_writes[key][0])
        fail($sformatf("merge_newer_entry_order: %s read again at %0d before its first WR at %0d", key_text(key),
                       line_reads[key][1], line_writes[key][0]));
      else ordered++;
    end
    check_dram("merge_newer_entry_order");
    $display("[%0d] merge_newer_entry_order: %0d of 12 lines in order", cycle, ordered);
  endtask

  // writes_wrlat_N: the writes run with t_wrlat N, written while idle
  task automatic test_writes_wrlat(input int wrlat);
    timing_t t;
    t = timing;
    t.t_wrlat = wrlat;
    reg_write32(REG_TIMING4, {8'(t.t_ccd_burst), 8'(t.t_wrlat), 8'(t.t_rddata_en), 8'(t.write_latency)});
    wait_cycles(8);
    program_timing(t);
    $display("[%0d] writes_wrlat: t_wrlat %0d", cycle, t.t_wrlat);
    test_writes();
  endtask

  // Read-modify-write with device errors and marks
  function automatic coded_line_t two_device_error(input logic [31:0] key);
    coded_line_t pattern;
    coded_line_t line;
    decode_result_t result;
    int first;
    int second;
    for (int attempt = 0; attempt < 64; attempt++) begin
      first = random_range(0, 9);
      second = (first + random_range(1, 9)) % 10;
      pattern = device_error(first, 8'(random32() | 1), {random32(), random32()}) ^
                device_error(second, 8'(random32() | 1), {random32(), random32()});
      line = line_state(key).coded ^ pattern;
      result = decode_line(line, 0, 0);
      if (result.status == DECODE_UNCORRECTABLE) return pattern;
    end
    return pattern;
  endfunction

  task automatic test_rmw_errors();
    line_address_t a;
    logic [31:0] key;
    logic [7:0] region;
    logic [31:0] value;
    bit sc;
    int kind;
    int device;
    int other;
    line_address_t poisoned[$];
    bit poisoned_sc[$];
    logic [7:0] regions[2][$];

    // Marks are undefined after power-up, so every region in use is written first
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 12; i++) begin
        region = 8'(random32());
        regions[s].push_back(region);
        write_mark(s, region, i < 4, random_range(0, 9));
      end
    end

    for (int i = 0; i < 80; i++) begin
      sc = random32() & 1;
      kind = random_range(0, 3);
      do begin
        a = random_address();
        region = regions[sc][(kind == 1 || kind == 2) ? random_range(0, 3) : random_range(4, 11)];
        a.rank = region[7];
        a.bank = region[6:2];
        a.row[17:16] = region[1:0];
        key = line_key(sc, a);
      end while (lines.exists(key) || marks[sc][region][4] != (kind == 1 || kind == 2));

      case (kind)
        0: inject_stored(key, device_error(random_range(0, 9), 8'(random32() | 1), {random32(), random32()}));
        1: inject_stored(key, device_error(mark_device(key), 8'(random32() | 1), {random32(), random32()}));
        2: begin
          device = mark_device(key);
          other = (device + random_range(1, 9)) % 10;
          inject_stored(key, device_error(device, 8'(random32()), {random32(), random32()}) ^
                             device_error(other, 8'(random32() | 1), {random32(), random32()}));
        end
        default: inject_stored(key, two_device_error(key));
      endcase
      if (decode_line(line_state(key).coded, mark_valid(key), mark_device(key)).status == DECODE_UNCORRECTABLE) begin
        poisoned.push_back(a);
        poisoned_sc.push_back(sc);
      end

      // Random coverage, sometimes whole codewords
      host_write(sc, a, random_range(0, 2) == 0 ? {random32(), random32()} & 64'hFF00_FFFF_00FF_FF00 : random_partial(),
                 random_line());
      if (random_range(0, 2) == 0) host_write(sc, a, random_partial(), random_line());
      if (random_range(0, 3) == 0) wait_host_edges(random_range(1, 30));
    end
    drain();
    check_dram("RMW with device errors");

    // Interrupt and error status
    reg_read32(REG_ERR_STATUS, value);
    if (value[1:0] != {expected_uncorrectable_sc[1], expected_uncorrectable_sc[0]})
      fail($sformatf("ERR_STATUS %h, expected uncorrectable bits %b%b", value, expected_uncorrectable_sc[1],
                     expected_uncorrectable_sc[0]));
    if (reg_irq !== (expected_uncorrectable_sc[0] | expected_uncorrectable_sc[1]))
      fail($sformatf("reg_irq %b after uncorrectable lines", reg_irq));
    check_log("RMW with device errors");
    reg_write32(REG_ERR_STATUS, 32'h3);
    wait_cycles(16);
    reg_expect(REG_ERR_STATUS, 32'h3, 32'h0, "ERR_STATUS after write one to clear");
    if (reg_irq !== 1'b0) fail("reg_irq stays set after ERR_STATUS was cleared");

    // Entries of poisoned lines were freed: write them again
    for (int i = 0; i < poisoned.size(); i++)
      host_write(poisoned_sc[i], poisoned[i], random_partial(), random_line());
    drain();
    check_dram("rewrites of poisoned lines");
    check_log("rewrites of poisoned lines");
    $display("%0d lines poisoned", poisoned.size());
    check_status_clean("rmw_errors");
  endtask

  // merge_scrub_cancel: host writes before the scrub return and after the write-back
  task automatic test_scrub_cancel();
    line_address_t a;
    logic [31:0] key;
    logic [31:0] position;
    int start;
    int cancelled;
    int after_write_back;

    reg_read32(REG_SCRUB_POS, position);
    for (int k = 0; k < 20; k++) begin
      a = key_address({1'b0, position[30:0] + 31'(k)});
      for (int sc = 0; sc < 2; sc++) begin
        key = line_key(sc, a);
        inject_stored(key, device_error(random_range(0, 9), 8'(random32() | 1), {random32(), random32()}));
        scrub_chase[key] = 3 * k;
        watched[key] = 1;
      end
    end
    reg_write32(REG_SCRUB_CTRL, {24'd40, 8'h01});
    start = cycle;
    while (scrub_read_at.size() < 40 && cycle - start < 2 * 40 * 24) @(negedge clk_dfi);
    reg_write32(REG_SCRUB_CTRL, 32'h0);
    wait_host_edges(100);
    drain();
    check_dram("merge_scrub_cancel");
    cancelled = 0;
    after_write_back = 0;

    // A line may be skipped while a host write to it is in the pipeline or no reserved entry is free
    foreach (scrub_chase[key]) begin
      if (!scrub_read_at.exists(key)) continue;
      else if (line_writes[key].size() >= 2) after_write_back++;
      else cancelled++;
    end
    if (scrub_read_at.size() < 20)
      fail($sformatf("merge_scrub_cancel: only %0d of 40 lines were scrubbed", scrub_read_at.size()));
    $display("[%0d] merge_scrub_cancel: %0d lines with the write-back cancelled, %0d written back before the host write",
             cycle, cancelled, after_write_back);
    if (cancelled == 0 || after_write_back == 0)
      fail("merge_scrub_cancel: host writes did not fall both before the scrub return and after the write-back");
    scrub_chase.delete();
  endtask

  // Auto-mark from scrub lines of one region at the shortest interval
  task automatic test_scrub_marks();
    logic [31:0] value;
    int records[2];

    // Lines of one row return about three clk_host cycles apart, so the first two corrected lines
    // of a cleared region meet in the return path. The later one must decode with the first mark.
    records[0] = expected_log[0].size();
    records[1] = expected_log[1].size();
    auto_mark = 1;
    u_dram0.set_first_read_errors(100);
    u_dram1.set_first_read_errors(100);
    for (int pass = 0; pass < 4; pass++) begin
      write_mark(0, 8'd0, 0, 0);
      write_mark(1, 8'd0, 0, 0);
      reg_write32(REG_SCRUB_CTRL, {24'd1, 8'h03});
      wait_host_edges(30);

      // Auto-mark stays on until the last return, as the bench judges every return with it
      reg_write32(REG_SCRUB_CTRL, {24'd1, 8'h02});
      wait_host_edges(100);
      drain();
      for (int sc = 0; sc < 2; sc++) begin
        reg_write32(REG_MARK_INDEX, {23'd0, 1'(sc), 8'd0});
        reg_read32(REG_MARK_DATA, value);
        if ({value[31], value[3:0]} != marks[sc][0])
          fail($sformatf("scrub_marks: pass %0d sc%0d region 0 mark %b, expected %b", pass, sc,
                         {value[31], value[3:0]}, marks[sc][0]));
      end
    end
    reg_write32(REG_SCRUB_CTRL, 32'h0);
    auto_mark = 0;
    u_dram0.set_first_read_errors(0);
    u_dram1.set_first_read_errors(0);
    write_mark(0, 8'd0, 0, 0);
    write_mark(1, 8'd0, 0, 0);
    check_dram("scrub_marks");
    records[0] = expected_log[0].size() - records[0];
    records[1] = expected_log[1].size() - records[1];
    check_log("scrub_marks", records[0] > records[1] ? records[0] : records[1]);
  endtask

  // Patrol scrub with host writes chasing its reads
  task automatic test_scrub();
    logic [31:0] value;
    logic [31:0] position;
    int records;

    // The patrol starts at position 0, so only region 0 of each subchannel is read
    write_mark(0, 8'd0, 0, 0);
    write_mark(1, 8'd0, 0, 0);
    test_scrub_cancel();
    u_dram0.set_first_read_errors(60);
    u_dram1.set_first_read_errors(60);
    chase_scrub = 1;
    reg_write32(REG_SCRUB_CTRL, {24'd24, 8'h01});
    wait_host_edges(5000);
    chase_scrub = 0;
    reg_read32(REG_SCRUB_POS, position);
    $display("[%0d] scrub position %h after %0d chased writes", cycle, position, chase_count);

    // Auto-mark with every first read in error, enough records to wrap the log
    reg_write32(REG_SCRUB_CTRL, 32'h0);
    drain();
    auto_mark = 1;
    u_dram0.set_first_read_errors(100);
    u_dram1.set_first_read_errors(100);
    reg_write32(REG_SCRUB_CTRL, {24'd12, 8'h03});
    while (expected_log[0].size() < 300 || expected_log[1].size() < 300) begin
      wait_host_edges(200);
      if (cycle > WATCHDOG_CYCLES - 20000) break;
    end
    reg_write32(REG_SCRUB_CTRL, 32'h0);
    wait_host_edges(400);
    drain();
    check_dram("scrub");
    check_log("scrub");
    reg_read32(REG_ERR_STATUS, value);
    if (value[3:2] != {expected_log[1].size() > 256, expected_log[0].size() > 256})
      fail($sformatf("ERR_STATUS %h, log overflow bits expected %b%b", value, expected_log[1].size() > 256,
                     expected_log[0].size() > 256));
    check_status_clean("scrub");
    test_scrub_marks();
  endtask

  // PATROL AGAINST HOST TRAFFIC
  // The port is offered a write to one of a pool of lines in every clk_host cycle
  task automatic saturate_port(input line_address_t pool[$], input int edges, output int accepted);
    int start;
    start = host_accepts;
    for (int i = 0; i < edges; i++) begin
      while (host_queue.size() < 2) begin
        line_address_t a;
        a = pool[random_range(0, pool.size() - 1)];
        host_write(random32() & 1, a, random_range(0, 1) ? 64'hFFFF_FFFF_FFFF_FFFF : random_partial(), random_line());
      end
      wait_host_edges(1);
    end
    accepted = host_accepts - start;
  endtask

  // scrub_reserve: the patrol holds no more than its reserve and leaves the host share alone
  task automatic test_scrub_reserve();
    localparam int EDGES = 2500;
    logic [31:0] control;
    line_address_t pool[$];
    int intervals[4];
    int limits[2];
    int baseline;
    int accepted;
    int crowd;

    for (int i = 0; i < 500; i++) pool.push_back(random_address());
    intervals = '{5, 4, 3, 6};
    limits = '{HOST_ENTRIES, 3};
    reg_read32(REG_MERGE_CTRL, control);
    for (int pass = 0; pass < 2; pass++) begin
      host_queue.delete();
      drain();
      reg_write32(REG_MERGE_CTRL, {control[31:7], 7'(limits[pass])});
      occupancy_limit = limits[pass];
      saturate_port(pool, EDGES, baseline);
      $display("[%0d] scrub_reserve: occupancy limit %0d, patrol off: %0d writes accepted in %0d clk_host cycles", cycle,
               limits[pass], baseline, EDGES);
      for (int k = pass * 3; k < (pass == 0 ? 3 : 4); k++) begin
        scrub_rd_crowd[0] = 0;
        scrub_rd_crowd[1] = 0;
        reg_write32(REG_SCRUB_CTRL, {24'(intervals[k]), 8'h01});
        saturate_port(pool, EDGES, accepted);
        reg_write32(REG_SCRUB_CTRL, 32'h0);
        crowd = scrub_rd_crowd[0] > scrub_rd_crowd[1] ? scrub_rd_crowd[0] : scrub_rd_crowd[1];
        $display("[%0d] scrub_reserve: occupancy limit %0d, patrol interval %0d: %0d writes accepted, at most %0d scrub reads held",
                 cycle, limits[pass], intervals[k], accepted, crowd);
        if (2 * accepted < baseline)
          fail($sformatf("patrol at interval %0d cut host writes from %0d to %0d at occupancy limit %0d",
                         intervals[k], baseline, accepted, limits[pass]));
        if (crowd > MERGE_ENTRIES - limits[pass])
          fail($sformatf("%0d scrub reads held at once against %0d entries above the host share",
                         crowd, MERGE_ENTRIES - limits[pass]));
      end
    end
    host_queue.delete();
    drain();
    reg_write32(REG_MERGE_CTRL, control);
    occupancy_limit = 0;
    check_dram("scrub_reserve");
    check_status_clean("scrub_reserve");
  endtask

  // patrol_residency: host writes in the bank that the patrol walks, with most patrol lines corrected
  task automatic test_patrol_residency();
    line_address_t pool[$];
    line_address_t a;
    logic [31:0] position;
    int lines_walked;
    int start;

    lines_walked = 360;
    for (int i = 0; i < 80; i++) begin
      a = '0;
      a.row = 18'h100 + 18'(random_range(0, 3));
      a.col = 7'(random32());
      pool.push_back(a);
    end
    for (int i = 0; i < 40; i++) begin
      a = '0;
      a.row = 18'(random_range(0, 4));
      a.col = 7'(random32());
      pool.push_back(a);
    end
    for (int i = 0; i < 60; i++) pool.push_back(random_address());
    u_dram0.set_first_read_errors(80);
    u_dram1.set_first_read_errors(80);
    reg_write32(REG_SCRUB_CTRL, {24'(random_range(30, 50)), 8'h01});
    start = cycle;
    position = 0;
    while (int'(position) < lines_walked && cycle - start < 400 * lines_walked) begin
      for (int i = 0; i < 200; i++) begin
        if (random_range(0, 99) < 60 && host_queue.size() < 4) begin
          a = pool[random_range(0, pool.size() - 1)];
          host_write(random32() & 1, a, random_range(0, 4) == 0 ? 64'hFFFF_FFFF_FFFF_FFFF : random_partial(), random_line());
        end
        wait_host_edges(1);
      end
      reg_read32(REG_SCRUB_POS, position);
    end
    reg_write32(REG_SCRUB_CTRL, 32'h0);
    $display("[%0d] patrol_residency: patrol at position %0d, %0d host writes accepted, %0d lines scrubbed", cycle,
             position, host_accepts, scrub_seen.size());
    if (int'(position) < lines_walked)
      fail($sformatf("the patrol reached position %0d of %0d", position, lines_walked));
    host_queue.delete();
    drain();
    u_dram0.set_first_read_errors(0);
    u_dram1.set_first_read_errors(0);
    check_dram("patrol_residency");
    check_status_clean("patrol_residency");
  endtask

  // patrol_skip: the patrol reads every line of a bank that takes steady host writes to other rows
  task automatic test_patrol_skip();
    localparam int LINES = 64;
    line_address_t a;
    logic [31:0] position;
    int start;
    int missed;

    reg_write32(REG_SCRUB_CTRL, {24'd100, 8'h01});
    start = cycle;
    position = 0;
    while (int'(position) < LINES && cycle - start < 2 * 140 * LINES) begin
      a = '0;
      a.row = 18'h100 + 18'(random_range(0, 1));
      a.col = 7'(random32());
      host_write(random32() & 1, a, 64'hFF, random_line());
      wait_host_edges(60);
      reg_read32(REG_SCRUB_POS, position);
    end
    // Position LINES is reached with the request of the last line, which may still wait for the
    // host line of its bank. Clearing SCRUB_CTRL[0] withdraws a waiting request, so the patrol stays
    // on until that request is answered: within 256 clk_host cycles by the interface's wait bound,
    // after which the host lines ahead of it drain.
    start = cycle;
    while (cycle - start < 2 * 512) begin
      a = '0;
      a.col = 7'(LINES - 1);
      if (scrub_seen.exists(line_key(0, a)) && scrub_seen.exists(line_key(1, a))) break;
      @(negedge clk_dfi);
    end
    reg_write32(REG_SCRUB_CTRL, 32'h0);
    missed = 0;
    for (int sc = 0; sc < 2; sc++) begin
      for (int col = 0; col < LINES; col++) begin
        a = '0;
        a.col = 7'(col);
        if (!scrub_seen.exists(line_key(sc, a))) begin
          missed++;
          if (missed <= 4) $display("patrol_skip: no scrub read of %s", key_text(line_key(sc, a)));
        end
      end
    end
    $display("[%0d] patrol_skip: patrol at position %0d, %0d of %0d lines without a scrub read", cycle, position, missed,
             2 * LINES);
    if (int'(position) < LINES) fail($sformatf("the patrol reached position %0d of %0d", position, LINES));
    if (missed != 0) fail($sformatf("%0d of %0d patrol lines were skipped", missed, 2 * LINES));
    drain();
    check_dram("patrol_skip");
    check_status_clean("patrol_skip");
  endtask

  // patrol_wait: steady host writes to one other row of the patrol's bank, at bank rows 2 and 0, where
  // the admission rule does not keep that row out, then the patrol switched off while its request waits
  task automatic test_patrol_wait();
    logic [31:0] control;
    logic [31:0] position;
    logic [31:0] first_position;
    line_address_t a;
    line_address_t waiting;
    bit read_before;
    int settings[2] = '{2, 0};

    reg_read32(REG_MERGE_CTRL, control);
    foreach (settings[k]) begin
      reg_write32(REG_MERGE_CTRL, {control[31:21], 2'(settings[k]), control[18:0]});
      bank_rows_setting = settings[k];
      reg_write32(REG_SCRUB_CTRL, {24'd20, 8'h01});
      first_position = 32'hFFFF_FFFF;
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 1000; i++) begin
          if (host_queue.size() < 8) begin
            a = '0;
            a.row = 18'h100;
            a.col = 7'(random_range(0, 63));
            host_write(0, a, random_partial(), random_line());
          end
          wait_host_edges(1);
        end
        reg_read32(REG_SCRUB_POS, position);
        if (round == 1) first_position = position;
      end
      $display("[%0d] patrol_wait: bank rows %0d, patrol at position %0d after 6000 clk_host cycles (%0d at 2000), %0d host accepts",
               cycle, settings[k], position, first_position, host_accepts);
      if (position == first_position)
        fail($sformatf("at bank rows %0d the patrol stayed at position %0d for 4000 clk_host cycles with the interval at 20",
                       settings[k], position));

      // Off while the request of sc0 waits behind the host row: the line it waits for is not read later
      reg_write32(REG_SCRUB_CTRL, 32'h0);
      reg_read32(REG_SCRUB_POS, position);
      waiting = line_address_t'(position[30:0]);
      read_before = scrub_seen.exists(line_key(0, waiting));
      host_queue.delete();
      drain();
      wait_cycles(2000);
      if (!read_before && scrub_seen.exists(line_key(0, waiting)))
        fail($sformatf("scrub read of %s, the line whose request waited when SCRUB_CTRL[0] was cleared",
                       key_text(line_key(0, waiting))));
    end
    reg_write32(REG_MERGE_CTRL, control);
    bank_rows_setting = 1;
    drain();
    check_dram("patrol_wait");
    check_status_clean("patrol_wait");
  endtask

  // Refresh postponed and pulled in, both modes, offers against deadlines
  task automatic refresh_phase(input string what, input offer_mode_t mode, input int intervals);
    logic [31:0] value;
    for (int r = 0; r < 2; r++) begin
      u_dram0.debt_max[r] = -100;
      u_dram0.debt_min[r] = 100;
      u_dram1.debt_max[r] = -100;
      u_dram1.debt_min[r] = 100;
    end
    offer_mode = mode;
    refresh_spacing_on = (mode == OFFERS_NONE);
    for (int sc = 0; sc < 2; sc++)
      for (int r = 0; r < 2; r++) begin
        refresh_spacing_at[sc][r] = -1;
        refresh_spacing_settled[sc][r] = 0;
        refresh_spacing_checked[sc][r] = 0;
      end
    for (int i = 0; i < intervals; i++) begin
      wait_cycles(timing.t_refi);
      reg_read32(REG_SC0_STATUS, value);
      if ($signed(value[11:8]) > 4 || $signed(value[11:8]) < -4 || $signed(value[15:12]) > 4 || $signed(value[15:12]) < -4)
        fail($sformatf("%s: SC0_STATUS postponed counts %0d and %0d beyond four", what, $signed(value[11:8]),
                       $signed(value[15:12])));
    end
    offer_mode = OFFERS_NONE;
    if (refresh_spacing_on)
      for (int sc = 0; sc < 2; sc++)
        for (int r = 0; r < 2; r++)
          if (refresh_spacing_checked[sc][r] == 0)
            fail($sformatf("%s: no two idle refreshes of sc%0d rank %0d a whole interval apart", what, sc, r));
    refresh_spacing_on = 0;
    $display("[%0d] %s: refreshes owed, sc0 rank0 %0d to %0d, rank1 %0d to %0d, sc1 rank0 %0d to %0d, rank1 %0d to %0d",
             cycle, what, u_dram0.debt_min[0], u_dram0.debt_max[0], u_dram0.debt_min[1], u_dram0.debt_max[1],
             u_dram1.debt_min[0], u_dram1.debt_max[0], u_dram1.debt_min[1], u_dram1.debt_max[1]);
  endtask

  // Information only: offers with a low deadline may push refresh towards its limit
  function automatic void report_postponed(input string what);
    for (int sc = 0; sc < 2; sc++)
      for (int r = 0; r < 2; r++)
        $display("%s: sc%0d rank %0d reached %0d refresh commands owed", what, sc, r,
                 sc ? u_dram1.debt_max[r] : u_dram0.debt_max[r]);
  endfunction

  // Offers at the pins in consecutive slots, with tags to find their grants
  int next_tag = 1;

  function automatic offer_t slot_command(input logic [1:0] command, input bit rank, input logic [4:0] bank,
                                          input logic [17:0] row);
    offer_t o;
    o.valid = 1;
    o.command = command;
    o.rank = rank;
    o.bank = bank;
    o.row = row;
    o.col = 7'(random32());
    o.deadline = 8'd0;
    o.tag = next_tag++;
    return o;
  endfunction

  task automatic open_bank(input int sc, input bit rank, input logic [4:0] bank);
    int start;
    start = cycle;
    while (!bank_is_open(sc, rank, bank) && cycle - start < 400) begin
      if (scripted[sc].size() == 0) scripted[sc].push_back(slot_command(2'd0, rank, bank, 18'd1));
      wait_cycles(6);
    end
    wait_cycles(8);
  endtask

  task automatic close_bank(input int sc, input bit rank, input logic [4:0] bank);
    int start;
    start = cycle;
    while (bank_is_open(sc, rank, bank) && cycle - start < 400) begin
      if (scripted[sc].size() == 0) scripted[sc].push_back(slot_command(2'd2, rank, bank, 18'd0));
      wait_cycles(6);
    end
    wait_cycles(8);
  endtask

  // A command and a second one in the next slot that only the one-cycle mask keeps out
  task automatic slot_pair(input string what, input int sc, input offer_t first, input offer_t second,
                           inout int effective, inout int trials);
    scripted[sc].push_back(first);
    scripted[sc].push_back(second);
    wait_cycles(12);
    trials++;
    if (!granted_tag.exists(first.tag)) return;
    effective++;
    if (granted_tag.exists(second.tag))
      fail($sformatf("%s: sc%0d offer cmd %0d rank %0d bank %0d was granted in the slot after cmd %0d rank %0d bank %0d",
                     what, sc, second.command, second.rank, second.bank, first.command, first.rank, first.bank));
  endtask

  // Small spacings, so that every rule needs the one-cycle mask
  function automatic timing_t short_timing();
    timing_t t;
    t = timing;
    t.t_rcd = 2;
    t.t_rp = 2;
    t.t_ras = 3;
    t.t_rtp = 2;
    t.t_wrpre = 3;
    t.t_rrd_s = 2;
    t.t_rrd_l = 2;
    t.t_ccd_s = 2;
    t.t_ccd_l = 3;
    t.t_ccd_l_wr = 3;
    t.t_wtr_s = 3;
    t.t_wtr_l = 3;
    t.t_rank = 2;
    t.t_rtw = 3;
    return t;
  endfunction

  task automatic write_timing(input timing_t t);
    reg_write32(REG_TIMING0, {8'(t.t_rtp), 8'(t.t_ras), 8'(t.t_rp), 8'(t.t_rcd)});
    reg_write32(REG_TIMING1, {8'(t.t_ccd_l_wr), 8'(t.t_ccd_l), 8'(t.t_ccd_s), 8'(t.t_wrpre)});
    reg_write32(REG_TIMING2, {8'(t.t_rtw), 8'(t.t_faw), 8'(t.t_rrd_l), 8'(t.t_rrd_s)});
    reg_write32(REG_TIMING3, {8'(t.read_latency), 8'(t.t_rank), 8'(t.t_wtr_l), 8'(t.t_wtr_s)});
    wait_cycles(8);
    program_timing(t);
  endtask

  // one_index: steady partial writes to bank index 0 of rank 0, in a few bank groups with one row
  // each, so that the merge buffer nearly always holds a line for the bank index that the refresh
  // rotation reaches. Every write is checked against the residency bound.
  task automatic test_one_index();
    line_address_t a;
    int start;
    int groups;
    int gap;

    groups = 2 + int'(random_range(0, 2));
    gap = 16 + int'(random_range(0, 4));
    $display("[%0d] one_index: %0d bank groups, up to %0d clk_host cycles between writes", cycle, groups, gap);
    start = cycle;
    while (cycle - start < 12 * timing.t_refi) begin
      if (host_queue.size() < 2) begin
        a = '0;
        a.rank = 0;
        a.bank = {3'(random_range(0, groups - 1)), 2'b00};
        a.row = 18'h100;
        a.col = 7'(random32());
        host_write(random32() & 1, a, random_partial(), random_line());
      end
      wait_host_edges(random_range(1, gap));
    end
    host_queue.delete();
    drain();
    check_dram("one_index");
    check_status_clean("one_index");
  endtask

  // pre_other_rd: in every bank of both subchannels, an offered PRE three slots after a RD to
  // another bank of its rank. At the reset tRTP of 9 only the other bank's RD timer would hold it,
  // and the must-grant check of the offer monitor fails the run if a legal PRE is refused. A
  // pulled-in refresh may close the bank first, so refused PREs are only counted here.
  task automatic test_pre_other_rd();
    int effective;
    int trials;
    logic [4:0] other;

    effective = 0;
    trials = 0;
    offer_mode = OFFERS_SCRIPT;
    slot_watch = 1;
    for (int sc = 0; sc < 2; sc++) begin
      for (int rank = 0; rank < 2; rank++) begin
        for (int bank = 0; bank < 32; bank++) begin
          offer_t read;
          offer_t gap;
          offer_t precharge;
          other = 5'(bank) ^ 5'd1;
          open_bank(sc, rank, 5'(bank));
          open_bank(sc, rank, other);
          wait_cycles(timing.t_ras + 4);
          read = slot_command(2'd1, rank, other, 0);
          gap = read;
          gap.valid = 0;
          gap.tag = 0;
          precharge = slot_command(2'd2, rank, 5'(bank), 0);
          scripted[sc].push_back(read);
          scripted[sc].push_back(gap);
          scripted[sc].push_back(gap);
          scripted[sc].push_back(precharge);
          wait_cycles(16);
          trials++;
          if (granted_tag.exists(read.tag)) begin
            if (granted_tag.exists(precharge.tag)) begin
              if (grant_cycle[precharge.tag] - grant_cycle[read.tag] != 3)
                fail($sformatf("pre_other_rd: sc%0d PRE of rank %0d bank %0d granted %0d cycles after the RD of bank %0d, offered 3 after",
                               sc, rank, bank, grant_cycle[precharge.tag] - grant_cycle[read.tag], other));
              effective++;
            end
          end
          if (bank_is_open(sc, rank, 5'(bank))) close_bank(sc, rank, 5'(bank));
          if (bank_is_open(sc, rank, other)) close_bank(sc, rank, other);
        end
      end
    end
    slot_watch = 0;
    slot_taken[0].delete();
    slot_taken[1].delete();
    offer_mode = OFFERS_NONE;
    $display("[%0d] pre_other_rd: %0d of %0d PREs granted three slots after a RD to another bank of the rank", cycle,
             effective, trials);
    if (effective < trials / 2)
      fail($sformatf("pre_other_rd: only %0d of %0d PREs were granted", effective, trials));
    check_status_clean("pre_other_rd");
  endtask

  task automatic test_slot_masks();
    timing_t saved;
    int effective;
    int trials;
    logic [4:0] bank;
    logic [4:0] other;

    saved = timing;
    write_timing(short_timing());
    offer_mode = OFFERS_SCRIPT;

    // slot_mask_after_cas: PRE of the bank and RD of the other rank after a RD
    effective = 0;
    trials = 0;
    for (int i = 0; i < 16; i++) begin
      bank = 5'(random32());
      other = 5'(random32());
      for (int sc = 0; sc < 2; sc++) begin
        open_bank(sc, 0, bank);
        open_bank(sc, 1, other);
        if (i % 2 == 0)
          slot_pair("slot_mask_after_cas", sc, slot_command(2'd1, 0, bank, 0), slot_command(2'd2, 0, bank, 0),
                    effective, trials);
        else
          slot_pair("slot_mask_after_cas", sc, slot_command(2'd1, 0, bank, 0), slot_command(2'd1, 1, other, 0),
                    effective, trials);
      end
    end
    $display("[%0d] slot_mask_after_cas: %0d of %0d pairs had the RD granted", cycle, effective, trials);
    if (effective < trials / 2) fail($sformatf("slot_mask_after_cas: the RD was granted in only %0d of %0d pairs",
                                               effective, trials));

    // slot_mask_after_pre: RD after a PRE of its bank, and RD after an ACT of its bank
    effective = 0;
    trials = 0;
    for (int i = 0; i < 16; i++) begin
      bank = 5'(random32());
      for (int sc = 0; sc < 2; sc++) begin
        if (i % 2 == 0) begin
          open_bank(sc, i / 2 % 2, bank);
          slot_pair("slot_mask_after_pre", sc, slot_command(2'd2, i / 2 % 2, bank, 0),
                    slot_command(2'd1, i / 2 % 2, bank, 0), effective, trials);
        end else begin
          close_bank(sc, i / 2 % 2, bank);
          slot_pair("slot_mask_after_pre", sc, slot_command(2'd0, i / 2 % 2, bank, 18'd2),
                    slot_command(2'd1, i / 2 % 2, bank, 18'd2), effective, trials);
        end
      end
    end
    $display("[%0d] slot_mask_after_pre: %0d of %0d pairs had the first command granted", cycle, effective, trials);
    if (effective < trials / 2) fail($sformatf("slot_mask_after_pre: the first command was granted in only %0d of %0d pairs",
                                               effective, trials));

    // slot_pre_after_rtp: PRE of a bank exactly tRTP = 2 cycles after its RD, with an empty slot between
    effective = 0;
    trials = 0;
    slot_watch = 1;
    for (int i = 0; i < 6; i++) begin
      bank = (i < 2) ? 5'd0 : (i < 4) ? 5'd31 : 5'(random32());
      for (int sc = 0; sc < 2; sc++) begin
        offer_t read;
        offer_t gap;
        offer_t precharge;
        open_bank(sc, i % 2, bank);
        read = slot_command(2'd1, i % 2, bank, 0);
        gap = read;
        gap.valid = 0;
        gap.tag = 0;
        precharge = slot_command(2'd2, i % 2, bank, 0);
        scripted[sc].push_back(read);
        scripted[sc].push_back(gap);
        scripted[sc].push_back(precharge);
        wait_cycles(12);
        trials++;
        if (!granted_tag.exists(read.tag)) continue;
        if (granted_tag.exists(precharge.tag)) begin
          if (grant_cycle[precharge.tag] - grant_cycle[read.tag] != 2)
            fail($sformatf("slot_pre_after_rtp: sc%0d PRE of rank %0d bank %0d granted %0d cycles after its RD, offered 2 after",
                           sc, i % 2, bank, grant_cycle[precharge.tag] - grant_cycle[read.tag]));
          effective++;
        end else if (!slot_taken[sc].exists(grant_cycle[read.tag] + 2))
          fail($sformatf("slot_pre_after_rtp: sc%0d PRE of rank %0d bank %0d tRTP after its RD found the slot empty and was not granted",
                         sc, i % 2, bank));
        if (bank_is_open(sc, i % 2, bank)) close_bank(sc, i % 2, bank);
      end
    end
    slot_watch = 0;
    slot_taken[0].delete();
    slot_taken[1].delete();
    $display("[%0d] slot_pre_after_rtp: %0d of %0d PREs granted tRTP after their RD", cycle, effective, trials);
    if (effective < trials / 2)
      fail($sformatf("slot_pre_after_rtp: only %0d of %0d PREs were granted tRTP after their RD", effective, trials));

    // slot_pre_after_act: in every bank of both subchannels, an offered PRE two cycles after an
    // offered ACT must wait for tRAS, which each bank's own precharge timer enforces
    effective = 0;
    trials = 0;
    slot_watch = 1;
    for (int b = 0; b < 64; b++) begin
      for (int sc = 0; sc < 2; sc++) begin
        offer_t activate;
        offer_t gap;
        offer_t precharge;
        bit r;
        r = 1'(b >> 5);
        if (bank_is_open(sc, r, 5'(b))) close_bank(sc, r, 5'(b));
        activate = slot_command(2'd0, r, 5'(b), 18'd3);
        gap = activate;
        gap.valid = 0;
        gap.tag = 0;
        precharge = slot_command(2'd2, r, 5'(b), 0);
        scripted[sc].push_back(activate);
        scripted[sc].push_back(gap);
        scripted[sc].push_back(precharge);
        wait_cycles(12);
        trials++;
        if (!granted_tag.exists(activate.tag)) continue;
        effective++;
        if (granted_tag.exists(precharge.tag) && grant_cycle[precharge.tag] - grant_cycle[activate.tag] < timing.t_ras)
          fail($sformatf("slot_pre_after_act: sc%0d PRE of rank %0d bank %0d granted %0d cycles after its ACT, tRAS %0d",
                         sc, r, b % 32, grant_cycle[precharge.tag] - grant_cycle[activate.tag], timing.t_ras));
        if (bank_is_open(sc, r, 5'(b))) close_bank(sc, r, 5'(b));
      end
    end
    slot_watch = 0;
    slot_taken[0].delete();
    slot_taken[1].delete();
    $display("[%0d] slot_pre_after_act: %0d of %0d ACTs granted, every PRE after tRAS", cycle, effective, trials);
    if (effective < trials / 2)
      fail($sformatf("slot_pre_after_act: only %0d of %0d ACTs were granted", effective, trials));

    // Leave every bank closed for the reset timing
    for (int sc = 0; sc < 2; sc++)
      for (int r = 0; r < 2; r++)
        for (int b = 0; b < 32; b++)
          if (bank_is_open(sc, r, b)) close_bank(sc, r, b);
    offer_mode = OFFERS_NONE;
    wait_cycles(20);
    write_timing(saved);
  endtask

  // Status reads of sc0 note when a rank shows four refreshes postponed
  task automatic urgent_poller();
    logic [31:0] value;
    int start;
    int postponed;
    while (urgent_watch) begin
      start = cycle;
      reg_read32(REG_SC0_STATUS, value);
      for (int r = 0; r < 2; r++) begin
        postponed = r ? int'($signed(value[15:12])) : int'($signed(value[11:8]));
        if (postponed > 4) fail($sformatf("SC0_STATUS shows %0d refreshes postponed in rank %0d", postponed, r));
        if (postponed >= 4 && urgent_seen[0][r] < 0 && last_refresh[0][r] < start) begin
          urgent_seen[0][r] = cycle;
          urgent_start[0][r] = start;
          urgent_count++;
        end
      end
    end
  endtask

  task automatic urgent_phase(input string what, input offer_mode_t mode, input bit rank0, input bit rank1,
                              input int needed);
    int start;
    int seen;
    stream_ranks[0] = rank0;
    stream_ranks[1] = rank1;
    urgent_count = 0;
    urgent_latency_max = 0;
    offer_mode = mode;
    start = cycle;
    while (urgent_count < needed && cycle - start < 10 * timing.t_refi) begin
      if (mode == OFFERS_CAS_STREAM && host_queue.size() < 4)
        host_write(random32() & 1, '{rank: 1'b0, bank: 5'(random32()), row: 18'(random_range(0, 3)),
                                    col: 7'(random32())}, 64'hFFFF_FFFF_FFFF_FFFF, random_line());
      wait_cycles(4);
    end
    seen = urgent_count;
    start = cycle;
    while ((urgent_seen[0][0] >= 0 || urgent_seen[0][1] >= 0) && cycle - start < timing.t_refi + 200) wait_cycles(4);
    offer_mode = OFFERS_NONE;
    host_queue.delete();
    $display("[%0d] %s: refresh seen urgent %0d times, longest wait for its REFab %0d clk_dfi cycles", cycle, what,
             seen, urgent_latency_max);
    if (seen < needed) fail($sformatf("%s: refresh of the stream's ranks was never seen with four postponed", what));
    for (int r = 0; r < 2; r++)
      if (urgent_seen[0][r] >= 0) begin
        fail($sformatf("%s: rank %0d not refreshed within tREFI of being seen urgent at %0d", what, r, urgent_seen[0][r]));
        urgent_seen[0][r] = -1;
      end
    drain();
  endtask

  task automatic test_refresh();
    timing_t t;
    int start;
    logic [31:0] value;

    // Idle, so refreshes may be pulled in
    refresh_phase("idle, same-bank", OFFERS_NONE, 4);

    // Offers with deadline 1 in every slot compete with refresh
    hog_deadline = 1;
    refresh_phase("offers in every slot, same-bank", OFFERS_HOG, 6);
    report_postponed("same-bank");

    // Merge deadlines against offers with deadline 1
    offer_mode = OFFERS_HOG;
    residency_max = 0;
    window_open = 1;
    for (int i = 0; i < 60; i++) begin
      host_write(i & 1, random_address(), random_partial(), random_line());
      wait_host_edges(random_range(4, 40));
    end
    window_open = 0;
    start = cycle;
    while (pending.size() != 0 && cycle - start < 20000) @(negedge clk_dfi);
    offer_mode = OFFERS_NONE;
    $display("[%0d] writes under offers with deadline 1: longest residency %0.1f clk_host cycles", cycle,
             residency_max);
    if (pending.size() != 0) fail("writes did not drain while offers held every slot");
    drain();
    check_dram("refresh, merge deadlines");

    // One-cycle mask
    test_slot_masks();
    check_dram("slot masks");

    // All-bank refresh at tREFI 4290, with the count taken over from the status registers
    t = timing;
    t.refresh_enable = 0;
    reg_write32(REG_REFRESH1, {8'(timing.t_refsbrd), 6'd0, 1'b0, 1'b1, 16'(timing.t_rfcsb)});
    program_timing(t);
    wait_cycles(400);
    t.same_bank = 0;
    t.t_refi = 4290;
    reg_write32(REG_REFRESH0, {16'(t.t_rfc1), 16'(t.t_refi)});
    reg_write32(REG_REFRESH1, {8'(t.t_refsbrd), 6'd0, 1'b0, 1'b0, 16'(t.t_rfcsb)});
    t.refresh_enable = 1;
    program_timing(t);
    reg_write32(REG_REFRESH1, {8'(t.t_refsbrd), 6'd0, 1'b1, 1'b0, 16'(t.t_rfcsb)});
    reg_read32(REG_SC0_STATUS, value);
    u_dram0.sync_refresh(0, int'($signed(value[11:8])));
    u_dram0.sync_refresh(1, int'($signed(value[15:12])));
    reg_read32(REG_SC1_STATUS, value);
    u_dram1.sync_refresh(0, int'($signed(value[11:8])));
    u_dram1.sync_refresh(1, int'($signed(value[15:12])));
    refresh_phase("idle, all-bank", OFFERS_NONE, 2);
    refresh_phase("offers in every slot, all-bank", OFFERS_HOG, 4);
    report_postponed("all-bank");

    // Offers with deadline 0 tie with urgent refresh, which must still keep to four postponed
    hog_deadline = 0;
    refresh_phase("offers with deadline 0 in every slot, all-bank", OFFERS_HOG, 4);
    hog_deadline = 1;

    // Urgent refresh against streams of ACT, of RD and engine WR, and on both ranks
    urgent_watch = 1;
    fork
      urgent_poller();
    join_none
    urgent_phase("slot_urgent_refresh_acts", OFFERS_ACT_STREAM, 1, 0, 1);
    urgent_phase("slot_urgent_refresh_cas", OFFERS_CAS_STREAM, 1, 0, 1);
    urgent_phase("slot_both_ranks_urgent", OFFERS_ACT_STREAM, 1, 1, 2);
    urgent_watch = 0;
    wait_cycles(200);
    check_dram("urgent refresh");
    check_status_clean("refresh");
  endtask

  // Writes to every bank of sc0 rank 0, half of them full, one waiting at the port in every cycle. Lines
  // that arrive after an owed refresh has issued its PREsb want the banks that it prepared.
  task automatic test_refresh_prepared();
    line_address_t a;
    for (int i = 0; i < PREPARED_LINES; i++) begin
      a = random_address();
      a.rank = 0;
      host_write(0, a, (random32() & 1) ? 64'hFFFF_FFFF_FFFF_FFFF : random_partial(), random_line());
    end
    wait_host_sent();
    drain();
    $display("[%0d] refresh preparation: %0d PREsb or PREab on sc0, %0d on sc1", cycle, refresh_preparations[0],
             refresh_preparations[1]);
    if (refresh_preparations[0] == 0) fail("refresh preparation: sc0 refresh never precharged a bank");
    check_dram("refresh preparation");
    check_status_clean("refresh preparation");
  endtask

  // Offers of deadline 0 or 1 in every slot keep the engine from its CAS commands while host writes keep lines
  // queued, so refresh is postponed until it is urgent. From the second slot after the REF that ends an urgent
  // refresh, an offer to its rank must be granted in an empty slot.
  task automatic test_urgent_offer();
    line_address_t pool[$];
    int start;
    for (int i = 0; i < 40; i++) pool.push_back(random_address());
    offer_mode = OFFERS_STEADY;
    start = cycle;
    while (cycle - start < URGENT_RUN) begin
      if (host_queue.size() < 4)
        host_write(random32() & 1, pool[random_range(0, pool.size() - 1)], random_partial(), random_line());
      wait_cycles(4);
    end
    offer_mode = OFFERS_NONE;
    host_queue.delete();
    report_postponed("urgent offer");
    $display("[%0d] urgent offer: %0d offers in the second slot after a REFab or the REFsb of index 3 to their rank, which must be granted if the slot is empty",
             cycle, refresh_end_offers);
    drain();
    check_dram("urgent offer");
    check_status_clean("urgent offer");
  endtask

  // The reset occupancy limit fills every host entry, and smaller limits stand in for smaller buffers
  task automatic test_full();
    logic [31:0] control;
    logic [31:0] status;
    int limits[3];

    limits[0] = HOST_ENTRIES;
    limits[1] = HOST_ENTRIES / 2;
    limits[2] = 3;
    reg_read32(REG_MERGE_CTRL, control);
    for (int pass = 0; pass < 3; pass++) begin
      occupancy_limit = limits[pass];
      reg_write32(REG_MERGE_CTRL, {control[31:7], 7'(occupancy_limit)});
      occupancy_max[0] = 0;
      occupancy_max[1] = 0;
      for (int i = 0; i < 6 * occupancy_limit + 40; i++)
        host_write(i % 5 == 4, one_row_address(), random_partial(), random_line());
      while (host_queue.size() > 20) begin
        reg_read32(REG_MERGE_STATUS, status);
        if (int'(status[6:0]) > occupancy_limit || int'(status[14:8]) > occupancy_limit)
          fail($sformatf("MERGE_STATUS occupancy %0d and %0d over the limit %0d", status[6:0], status[14:8],
                         occupancy_limit));
      end
      drain();
      $display("[%0d] occupancy limit %0d: at least %0d and %0d entries held", cycle, occupancy_limit,
               occupancy_max[0], occupancy_max[1]);
      // The rate limit holds the occupancy to 1.5 times the lines drained in 128 cycles, at most
      // 48 at one line every four cycles, so a limit above 40 is judged against 40
      if (occupancy_max[0] < ((occupancy_limit > 40) ? 40 : occupancy_limit) - 2)
        fail($sformatf("sc0 never came near its occupancy limit %0d (at least %0d held)", occupancy_limit,
                       occupancy_max[0]));
      check_dram($sformatf("occupancy limit %0d", occupancy_limit));
    end

    // A limit above the host entries is held to the entries that the scrub reserve leaves
    occupancy_limit = HOST_ENTRIES;
    reg_write32(REG_MERGE_CTRL, {control[31:7], 7'd127});
    occupancy_max[0] = 0;
    for (int i = 0; i < 6 * HOST_ENTRIES + 20; i++) host_write(0, one_row_address(), random_partial(), random_line());
    while (host_queue.size() > 10) begin
      reg_read32(REG_MERGE_STATUS, status);
      if (int'(status[6:0]) > HOST_ENTRIES)
        fail($sformatf("MERGE_STATUS occupancy %0d with limit 127, over the %0d host entries", status[6:0],
                       HOST_ENTRIES));
    end
    drain();
    $display("[%0d] occupancy limit 127: at least %0d entries held of %0d", cycle, occupancy_max[0], HOST_ENTRIES);
    check_dram("occupancy limit above the host entries");
    reg_write32(REG_MERGE_CTRL, control);
    occupancy_limit = 0;
    check_status_clean("full");
    test_bank_rows();
  endtask

  // Writes concentrated on four rows of two banks in each subchannel, at every MERGE_CTRL bank rows
  // value. The every-write residency check is armed only at 1, the value whose bound the
  // specification derives; the others show what the limit buys.
  task automatic test_bank_rows();
    logic [31:0] control;
    logic [17:0] rows[4];
    int values[4];
    int most;

    values = '{1, 2, 3, 0};
    for (int r = 0; r < 4; r++) rows[r] = 18'(random32());
    reg_read32(REG_MERGE_CTRL, control);
    for (int pass = 0; pass < 4; pass++) begin
      bank_rows_setting = values[pass];
      residency_checked = (values[pass] == 1);
      reg_write32(REG_MERGE_CTRL, {control[31:21], 2'(values[pass]), control[18:0]});
      bank_rows_pass_most = 0;
      residency_pass_longest = 0;
      for (int i = 0; i < 160; i++) begin
        line_address_t a;
        a.rank = 1'(random32());
        a.bank = random_range(0, 1) ? 5'd9 : 5'd22;
        a.row = rows[random_range(0, 3)];
        a.col = 7'(random32());
        host_write(random_range(0, 1), a, random_partial(), random_line());
      end
      drain();
      wait_cycles(200);
      most = bank_rows_pass_most;
      if (residency_checked)
        $display("[%0d] bank rows %0d: at most %0d other rows ahead of a write, longest residency %0.1f clk_host cycles, checked",
                 cycle, values[pass], most, residency_pass_longest);
      else
        $display("[%0d] bank rows %0d: at most %0d other rows ahead of a write, longest residency %0.1f clk_host cycles, not checked",
                 cycle, values[pass], most, residency_pass_longest);
      check_dram($sformatf("bank rows %0d", values[pass]));
    end
    // Two rows in every bank of both subchannels and ranks, at bank rows 0, so that every bank
    // timer closes a row right after a WR
    reg_write32(REG_MERGE_CTRL, {control[31:21], 2'd0, control[18:0]});
    bank_rows_setting = 0;
    residency_checked = 0;
    for (int b = 0; b < 128; b++) begin
      line_address_t a;
      a.rank = 1'(b >> 5);
      a.bank = 5'(b);
      a.col = 7'(random32());
      a.row = 18'(random32());
      host_write(b >= 64, a, random_partial(), random_line());
      a.row = a.row ^ 18'h2A5A5;
      host_write(b >= 64, a, random_partial(), random_line());
    end
    drain();
    check_dram("two rows in every bank");

    // The check is judged on the pass without a limit as well, where it must see more than one row
    if (most < 2) fail($sformatf("without a bank limit no write found more than %0d other rows ahead, so the traffic does not test the limit", most));
    reg_write32(REG_MERGE_CTRL, control);
    bank_rows_setting = 1;
    residency_checked = 1;
    check_status_clean("bank_rows");
  endtask

  // Register reset values, access rules and domain resets
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] pattern;

    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(REG_TIMING0, 32'hFFFF_FFFF, RESET_TIMING0, "TIMING0 reset value");
    reg_expect(REG_TIMING1, 32'hFFFF_FFFF, RESET_TIMING1, "TIMING1 reset value");
    reg_expect(REG_TIMING2, 32'hFFFF_FFFF, RESET_TIMING2, "TIMING2 reset value");
    reg_expect(REG_TIMING3, 32'hFFFF_FFFF, RESET_TIMING3, "TIMING3 reset value");
    reg_expect(REG_TIMING4, 32'hFFFF_FFFF, RESET_TIMING4, "TIMING4 reset value");
    reg_expect(REG_REFRESH0, 32'hFFFF_FFFF, RESET_REFRESH0, "REFRESH0 reset value");
    reg_expect(REG_REFRESH1, 32'hFF03_FFFF, RESET_REFRESH1, "REFRESH1 reset value");
    reg_expect(REG_DFI_STATUS, 32'h3, 0, "DFI_STATUS reset value");
    reg_expect(REG_SC0_STATUS, 32'h1F, 0, "SC0_STATUS queue occupancy");
    reg_expect(REG_SC1_STATUS, 32'h1F, 0, "SC1_STATUS queue occupancy");
    reg_read32(REG_MERGE_CTRL, control);
    $display("MERGE_CTRL reset value %h: occupancy limit %0d", control, control[6:0]);
    if (control[6:0] != 7'(HOST_ENTRIES) || control[15:8] != 8'd192 || control[18:16] != 3'd2 || control[20:19] != 2'd1)
      fail($sformatf("MERGE_CTRL reset value %h, expected occupancy limit %0d, urgent age 192, scrub reserve 2, bank rows 1",
                     control, HOST_ENTRIES));
    reg_expect(REG_MERGE_STATUS, 32'h7F7F, 0, "MERGE_STATUS reset value");
    reg_expect(REG_SCRUB_CTRL, 32'hFFFF_FF03, {24'd4096, 8'h00}, "SCRUB_CTRL reset value");
    reg_expect(REG_ERR_STATUS, 32'hF, 0, "ERR_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'h3, "IRQ_ENABLE reset value");
    reg_expect(REG_ERR_COUNT, 32'hFFFF_FFFF, 0, "ERR_COUNT reset value");
    reg_expect(REG_LOG_HEAD0, 32'h1_FFFF, 0, "LOG_HEAD0 reset value");
    reg_expect(REG_LOG_HEAD1, 32'h1_FFFF, 0, "LOG_HEAD1 reset value");
    reg_expect(16'h2004, 32'hFFFF_FFFF, 0, "unmapped 0x2004");
    reg_expect(16'h3000, 32'hFFFF_FFFF, 0, "unmapped 0x3000");
    reg_expect(16'hFFFC, 32'hFFFF_FFFF, 0, "unmapped 0xFFFC");

    // Read-write fields, spacing fields clamped to 63
    for (int i = 0; i < 8; i++) begin
      pattern = random32();
      if (i >= 4) pattern = pattern & 32'h3F3F_3F3F;
      reg_write32(REG_TIMING0 + 16'(4 * (i % 4)), pattern);
      reg_expect(REG_TIMING0 + 16'(4 * (i % 4)), 32'hFFFF_FFFF, stored_timing(REG_TIMING0 + 16'(4 * (i % 4)), pattern),
                 "timing register read-back");
    end
    reg_write32(REG_TIMING0, RESET_TIMING0);
    reg_write32(REG_TIMING1, RESET_TIMING1);
    reg_write32(REG_TIMING2, RESET_TIMING2);
    reg_write32(REG_TIMING3, RESET_TIMING3);

    // Only the tCCD_burst field of TIMING4 moves, since the latencies must stay in range
    reg_write32(REG_TIMING4, {8'hC4, RESET_TIMING4[23:0]});
    reg_expect(REG_TIMING4, 32'hFFFF_FFFF, {8'h3F, RESET_TIMING4[23:0]}, "TIMING4 read-back");
    reg_write32(REG_TIMING4, RESET_TIMING4);

    // Refresh fields: tRFC1 and tRFCsb hold 10 bits, tREFSBRD 6 bits, unused bits read 0
    reg_write32(REG_REFRESH0, {16'hFFFF, RESET_REFRESH0[15:0]});
    reg_expect(REG_REFRESH0, 32'hFFFF_FFFF, {16'h03FF, RESET_REFRESH0[15:0]}, "REFRESH0 read-back");
    reg_write32(REG_REFRESH0, RESET_REFRESH0);
    reg_write32(REG_REFRESH1, {8'hFF, 6'h3F, 2'b11, 16'hFFFF});
    reg_expect(REG_REFRESH1, 32'hFFFF_FFFF, {8'h3F, 6'h00, 2'b11, 16'h03FF}, "REFRESH1 read-back");
    reg_write32(REG_REFRESH1, RESET_REFRESH1);
    reg_expect(REG_REFRESH0, 32'hFFFF_FFFF, RESET_REFRESH0, "REFRESH0 restored");
    reg_expect(REG_REFRESH1, 32'hFFFF_FFFF, RESET_REFRESH1, "REFRESH1 restored");
    reg_write32(REG_IRQ_ENABLE, 32'hA);
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'hA, "IRQ_ENABLE read-back");
    reg_write32(REG_MERGE_CTRL, {control[31:16], 8'd100, 1'b0, 7'd20});
    reg_expect(REG_MERGE_CTRL, 32'hFF7F, {16'd0, 8'd100, 1'b0, 7'd20}, "MERGE_CTRL read-back");
    for (int v = 0; v < 4; v++) begin
      reg_write32(REG_MERGE_CTRL, {control[31:21], 2'(v), control[18:16], 8'd100, 1'b0, 7'd20});
      reg_expect(REG_MERGE_CTRL, 32'hFFE0_0000 | 32'h18_0000, {11'd0, 2'(v), 19'd0}, $sformatf("MERGE_CTRL bank rows %0d", v));
    end
    reg_write32(REG_MERGE_CTRL, {control[31:16], 8'd100, 1'b0, 7'd20});

    // Read-only registers ignore writes
    reg_write32(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write32(REG_ERR_COUNT, 32'hFFFF_FFFF);
    reg_expect(REG_ERR_COUNT, 32'hFFFF_FFFF, 0, "ERR_COUNT after a write");
    reg_write32(REG_LOG_HEAD0, 32'hFFFF_FFFF);
    reg_expect(REG_LOG_HEAD0, 32'h1_FFFF, 0, "LOG_HEAD0 after a write");

    // Register domain reset alone keeps every setting
    wait_cycles(random_range(0, 3));
    set_reset_pins(0, 0, 1);
    wait_cycles(16);
    release_reset_pins(0, 0, 1);
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'hA, "IRQ_ENABLE after a register reset");
    reg_expect(REG_MERGE_CTRL, 32'hFF7F, {16'd0, 8'd100, 1'b0, 7'd20}, "MERGE_CTRL after a register reset");

    // Host domain in reset: its registers read zero and take no write
    set_reset_pins(0, 1, 0);
    wait_cycles(20);
    reg_access(1, REG_IRQ_ENABLE, 32'h5, value);
    reg_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 0, "IRQ_ENABLE while the host domain is in reset");
    reg_expect(REG_MERGE_CTRL, 32'hFFFF_FFFF, 0, "MERGE_CTRL while the host domain is in reset");
    reg_expect(REG_TIMING0, 32'hFFFF_FFFF, RESET_TIMING0, "TIMING0 while the host domain is in reset");
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while the host domain is in reset");
    wait_cycles(64);
    release_reset_pins(0, 1, 0);
    wait_ready("host reset in the register test");
    reg_expect(REG_IRQ_ENABLE, 32'hF, 32'h3, "IRQ_ENABLE after a host reset");
    reg_expect(REG_MERGE_CTRL, 32'hFFFF, control[15:0], "MERGE_CTRL after a host reset");

    // Host register reads at every clk_dfi offset across the end of a host reset. MERGE_CTRL is
    // read last, so a stray response would carry its value instead of IRQ_ENABLE's 0 or 3.
    for (int offset = 0; offset < 16; offset++) begin
      int reads;
      set_reset_pins(0, 1, 0);
      wait_cycles(64 + offset);
      release_reset_pins(0, 1, 0);
      reads = 0;
      do begin
        reg_read32(REG_IRQ_ENABLE, value);
        if (value != 0 && value != 3)
          fail($sformatf("IRQ_ENABLE read %0d after a host reset (offset %0d) returned %h, expected 0 or 3", reads,
                         offset, value));
        reads++;
      end while (value != 3 && reads < 40);
      reg_expect(REG_MERGE_CTRL, 32'hFFFF_FFFF, control, $sformatf("MERGE_CTRL after host reset offset %0d", offset));
      wait_ready($sformatf("host reset offset %0d", offset));
    end

    // Traffic still works
    for (int i = 0; i < 20; i++) host_write(i & 1, random_address(), random_partial(), random_line());
    drain();
    check_dram("after register test");
    check_status_clean("regs");
  endtask

  function automatic logic [31:0] stored_timing(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] stored;
    stored = value;
    for (int f = 0; f < 4; f++) begin
      if (address == REG_TIMING3 && f == 3) continue;
      if (stored[8 * f +: 8] > 8'd63) stored[8 * f +: 8] = 8'd63;
    end
    return stored;
  endfunction

  // Background register reads during the reset test
  task automatic register_poller();
    logic [31:0] value;
    while (!poller_stop) begin
      if (rst_dfi_n !== 1'b1 || rst_reg_n !== 1'b1) begin
        @(negedge clk_dfi);
        continue;
      end
      reg_read32(random_range(0, 1) ? REG_ID : REG_TIMING0, value);
      if (value != 0 && value != ID_VALUE && value != timing_register0())
        fail($sformatf("register read during resets returned %h", value));
      wait_cycles(random_range(0, 12));
    end
  endtask

  function automatic logic [31:0] timing_register0();
    return {8'(timing.t_rtp), 8'(timing.t_ras), 8'(timing.t_rp), 8'(timing.t_rcd)};
  endfunction

  task automatic background_traffic(input int edges, input int percent);
    line_address_t a;
    bit sc;
    for (int i = 0; i < edges; i++) begin
      if (random_range(0, 99) < percent && host_queue.size() < 8) begin
        sc = random32() & 1;
        a = random_address();
        if (random_range(0, 5) == 0) host_probe(sc, a);
        else host_write(sc, a, random_range(0, 3) == 0 ? 64'hFFFF_FFFF_FFFF_FFFF : random_partial(), random_line());
      end
      wait_host_edges(1);
    end
  endtask

  task automatic wait_phase(input int offset);
    // offset 0 is the clk_dfi cycle that ends on a clk_reg edge
    int guard;
    guard = 0;
    while (!(phase_reg === 1'b1) && guard < 8) begin
      @(negedge clk_dfi);
      guard++;
    end
    wait_cycles(offset);
  endtask

  // merge_host_reset_returns: a host reset with RMW and scrub reads outstanding, then writes at once
  task automatic test_host_reset_returns();
    int start;
    int rise;
    int edges;
    write_mark(0, 8'd0, 0, 0);
    write_mark(1, 8'd0, 0, 0);
    for (int round = 0; round < 4; round++) begin
      reg_write32(REG_SCRUB_CTRL, {24'd6, 8'h01});
      for (int i = 0; i < 16; i++) host_write(i & 1, random_address(), random_partial(), random_line());
      start = cycle;
      while (!(u_dram0.read_in_flight() && u_dram1.read_in_flight()) && cycle - start < 2000) @(negedge clk_dfi);
      wait_cycles(round * 3);
      set_reset_pins(0, 1, 0);
      wait_cycles(64);
      release_reset_pins(0, 1, 0);
      rise = cycle;
      for (int i = 0; i < 16; i++) host_write(i & 1, random_address(), random_partial(), random_line());
      edges = host_edges;
      while (first_accept_after_reset < 0 && cycle - rise < 400) @(negedge clk_dfi);
      $display("[%0d] merge_host_reset_returns round %0d: first write accepted %0d clk_dfi cycles after the pin rose",
               cycle, round, first_accept_after_reset - rise);
      drain();
      settle_uncertain();
      check_dram($sformatf("merge_host_reset_returns round %0d", round));
    end
  endtask

  // host_reset_scrub: host resets while the patrol writes back corrected lines and host WRs are granted,
  // at the reset t_wrlat or, as host_reset_scrub_wrlat_N, at t_wrlat N
  task automatic test_host_reset_scrub(input int wrlat = 0);
    line_address_t a;
    int wait_length;
    int start;
    timing_t t;

    if (wrlat != 0) begin
      t = timing;
      t.t_wrlat = wrlat;
      reg_write32(REG_TIMING4, {8'(t.t_ccd_burst), 8'(t.t_wrlat), 8'(t.t_rddata_en), 8'(t.write_latency)});
      wait_cycles(8);
      program_timing(t);
    end
    write_mark(0, 8'd0, 0, 0);
    write_mark(1, 8'd0, 0, 0);
    for (int k = 0; k < 600; k++) begin
      a = key_address(32'(k));
      for (int sc = 0; sc < 2; sc++)
        inject_stored(line_key(sc, a), device_error(random_range(0, 9), 8'(random32() | 1), {random32(), random32()}));
    end
    poison_forbidden = 1;
    for (int round = 0; round < 12; round++) begin
      reg_write32(REG_SCRUB_CTRL, 32'h801);
      wait_length = random_range(200, 800);
      start = cycle;
      while (cycle - start < wait_length) begin
        if (random_range(0, 99) < 20 && host_queue.size() < 4)
          host_write(random32() & 1, random_address(), random_range(0, 1) ? 64'hFFFF_FFFF_FFFF_FFFF : random_partial(),
                     random_line());
        wait_host_edges(1);
      end
      set_reset_pins(0, 1, 0);
      wait_host_edges(32);
      release_reset_pins(0, 1, 0);
      wait_ready($sformatf("host_reset_scrub round %0d", round));
    end
    reg_write32(REG_SCRUB_CTRL, 32'h0);
    wait_host_edges(100);
    drain();
    poison_forbidden = 0;
    settle_uncertain();
    check_dram("host_reset_scrub");
    check_status_clean("host_reset_scrub");
  endtask

  task automatic test_resets();
    int choice;
    int length;
    bit dfi;
    bit host;
    bit reg_domain;
    string what;

    poller_stop = 0;
    offer_percent = 20;
    fork
      register_poller();
    join_none

    for (int round = 0; round < 14; round++) begin
      choice = round % 7;
      dfi = (choice == 0 || choice == 4 || choice == 6);
      host = (choice == 1 || choice == 4 || choice == 5);
      reg_domain = (choice == 2 || choice == 4 || choice == 5);
      what = $sformatf("round %0d reset%s%s%s", round, dfi ? " dfi" : "", host ? " host" : "",
                       reg_domain ? " reg" : "");
      offer_mode = (round % 2) ? OFFERS_RANDOM : OFFERS_NONE;

      // Traffic, heavy on partial writes so that reads and writes are in flight
      background_traffic(random_range(60, 400), choice == 3 ? 100 : 70);
      for (int i = 0; i < 12; i++) host_write(i & 1, random_address(), random_partial(), random_line());
      wait_host_edges(random_range(0, 12));

      if (choice == 3) begin
        // Host reset while the engine holds queued writes and reads in flight
        while (!(u_dram0.read_in_flight() && u_dram0.write_in_flight()) && host_queue.size() != 0)
          @(negedge clk_dfi);
        host = 1;
        what = $sformatf("round %0d host reset with reads and writes in flight", round);
      end

      wait_phase(round % 4);
      set_reset_pins(dfi, host, reg_domain);
      length = dfi ? 64 : (host ? 64 : 16);
      if (round >= 7) length = length + random_range(0, 40);
      wait_cycles(length);
      wait_phase(random_range(0, 3));
      release_reset_pins(dfi, host, reg_domain);
      offer_mode = OFFERS_NONE;

      // An access on each port in the first cycle after the reset ends
      host_write(random32() & 1, random_address(), random_partial(), random_line());
      if (dfi || host) wait_ready(what);
      else wait_cycles(32);
      if (first_accept_after_reset >= 0)
        $display("[%0d] %s: first acceptance %0d cycles after release", cycle, what,
                 first_accept_after_reset - (dfi ? dfi_reset_rise : host_reset_rise));
      drain();
      settle_uncertain();
      check_dram(what);
    end
    poller_stop = 1;
    wait_cycles(200);
    test_host_reset_returns();

    // No write data goes missing across the resets
    check_status_clean("resets");
  endtask

  // host_reset_ready: host resets alone at each clk_dfi phase, with light traffic and the port ready
  task automatic test_host_reset_ready();
    string what;
    for (int round = 0; round < 16; round++) begin
      what = $sformatf("round %0d host reset at phase %0d", round, round % 4);
      background_traffic(random_range(20, 80), 30);
      wait_phase(round % 4);
      set_reset_pins(0, 1, 0);
      wait_cycles(64 + random_range(0, 6));
      release_reset_pins(0, 1, 0);
      wait_ready(what);
      drain();
      settle_uncertain();
      check_dram(what);
    end
  endtask

  // host_reset_reads: host resets while each subchannel takes an offered RD every four cycles, sc1 two
  // cycles behind sc0, to row 0x321 held open in bank index 0 of every group of rank 0. Returns of
  // offered RDs are not waited for, so the port must be ready at clk_host edge 7 or 8 after the release.
  localparam int RELEASE_EDGES_WATCHED = 256;
  localparam logic [17:0] READ_ROW = 18'h321;

  bit read_stream_on;
  int read_stream_tags[$];

  task automatic open_read_rows();
    logic [4:0] bank;
    int start;
    for (int sc = 0; sc < 2; sc++) begin
      for (int group = 0; group < 8; group++) begin
        bank = {3'(group), 2'b00};
        if (bank_is_open(sc, 0, bank) && bank_open_row(sc, 0, bank) != READ_ROW) close_bank(sc, 0, bank);
        start = cycle;
        while (!bank_is_open(sc, 0, bank) && cycle - start < 400) begin
          if (scripted[sc].size() == 0) scripted[sc].push_back(slot_command(2'd0, 0, bank, READ_ROW));
          wait_cycles(6);
        end
      end
    end
    wait_cycles(timing.t_rcd + 4);
  endtask

  task automatic read_stream();
    offer_t read;
    offer_t gap;
    int group;
    group = 0;
    while (read_stream_on) begin
      if (scripted[0].size() < 8) begin
        read = slot_command(2'd1, 0, {3'(group), 2'b00}, READ_ROW);
        gap = read;
        gap.valid = 0;
        gap.tag = 0;
        read_stream_tags.push_back(read.tag);
        scripted[0].push_back(read);
        repeat (3) scripted[0].push_back(gap);
        read = slot_command(2'd1, 0, {3'(group), 2'b00}, READ_ROW);
        read_stream_tags.push_back(read.tag);
        repeat (2) scripted[1].push_back(gap);
        scripted[1].push_back(read);
        scripted[1].push_back(gap);
        group = (group + 1) % 8;
      end
      @(negedge clk_dfi);
    end
  endtask

  task automatic test_host_reset_reads();
    string what;
    int stream_phase;
    int reset_phase;
    int granted;
    line_address_t a;

    // Every burst returns four cycles after rddata_en, with no gaps. The seeded PHY latency and gaps
    // would move the last beats between clk_host phases from one run to the next.
    u_dram0.phy_latency = 4;
    u_dram1.phy_latency = 4;
    u_dram0.phy_gap_max = 0;
    u_dram1.phy_gap_max = 0;
    offer_mode = OFFERS_SCRIPT;

    for (int round = 0; round < 12; round++) begin
      stream_phase = round % 4;
      reset_phase = (round + round / 4) % 4;
      what = $sformatf("host_reset_reads round %0d", round);
      open_read_rows();

      // Offered RDs
      wait_phase(stream_phase);
      read_stream_tags.delete();
      read_stream_on = 1;
      fork
        read_stream();
      join_none
      wait_cycles(64);

      // Host reset under the stream
      wait_phase(reset_phase);
      release_edges = 0;
      release_ready_edge = -1;
      release_watch = 1;
      set_reset_pins(0, 1, 0);
      wait_host_edges(32);
      release_reset_pins(0, 1, 0);

      // Rank 1 only, so that the write keeps the engine away from the open rows
      a = random_address();
      a.rank = 1;
      host_write(random32() & 1, a, random_partial(), random_line());
      while (release_ready_edge < 0 && release_edges < RELEASE_EDGES_WATCHED) @(negedge clk_dfi);
      release_watch = 0;
      read_stream_on = 0;
      wait_cycles(16);

      granted = 0;
      foreach (read_stream_tags[i]) if (granted_tag.exists(read_stream_tags[i])) granted++;
      $display("[%0d] %s: stream phase %0d, reset phase %0d, %0d of %0d offered RDs granted, host_req_ready first sampled 1 at clk_host edge %0d",
               cycle, what, stream_phase, reset_phase, granted, read_stream_tags.size(), release_ready_edge);
      if (release_ready_edge < 0)
        fail($sformatf("%s: host_req_ready not sampled 1 by clk_host edge %0d after the release", what,
                       release_edges));
      else if (release_ready_edge != 7 && release_ready_edge != 8)
        fail($sformatf("%s: host_req_ready first sampled 1 at clk_host edge %0d after the release, expected 7 or 8",
                       what, release_ready_edge));

      wait_ready(what);
      drain();
      settle_uncertain();
      check_dram(what);
    end
    offer_mode = OFFERS_NONE;
    check_status_clean("host_reset_reads");
  endtask

  // Runs that reset the block in mid-traffic, where lost writes never get a WR
  function automatic bit reset_run();
    return test_name == "resets" || test_name == "host_reset_ready" || test_name == "host_reset_reads" ||
           (test_name.len() >= 16 && test_name.substr(0, 15) == "host_reset_scrub");
  endfunction

  // RESIDENCY CHECK
  // The bound holds for steady host writes. Runs whose traffic it cannot cover are named here.
  function automatic void choose_residency_check();
    residency_checked = 1;
    residency_exemption = "";
    case (test_name)
      "refresh": residency_exemption = "offers with deadline 1 take every slot and starve the engine by design";
      "resets", "host_reset_ready":
        residency_exemption = "resets in mid-traffic drop accepted writes and restart the drain";
      "urgent_offer": residency_exemption = "offers with deadline 0 or 1 take every slot and starve the engine by design";
      "patrol_wait": residency_exemption = "bank rows 2 and 0, for which the specification gives no residency bound";
      default: ;
    endcase
    if (reset_run() && test_name != "resets")
      residency_exemption = "host resets in mid-traffic drop accepted writes and restart the drain";
    if (residency_exemption != "") residency_checked = 0;
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "writes": test_writes();
      "rmw_errors": test_rmw_errors();
      "scrub": test_scrub();
      "refresh": test_refresh();
      "full": test_full();
      "regs": test_regs();
      "resets": test_resets();
      "bank_rows": test_bank_rows();
      "host_reset_ready": test_host_reset_ready();
      "host_reset_reads": test_host_reset_reads();
      "scrub_reserve": test_scrub_reserve();
      "patrol_residency": test_patrol_residency();
      "patrol_skip": test_patrol_skip();
      "patrol_wait": test_patrol_wait();
      "refresh_prepared": test_refresh_prepared();
      "pre_other_rd": test_pre_other_rd();
      "one_index": test_one_index();
      "urgent_offer": test_urgent_offer();
      "host_reset_scrub": test_host_reset_scrub();
      default: begin
        int wrlat;
        if ($sscanf(test_name, "writes_wrlat_%d", wrlat) == 1) test_writes_wrlat(wrlat);
        else if ($sscanf(test_name, "host_reset_scrub_wrlat_%d", wrlat) == 1) test_host_reset_scrub(wrlat);
        else fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // MAIN
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;

    // Settings
    test_name = "workload";
    seed = 1;
    period_ns = 0.909;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    residency_bound = RESIDENCY_BOUND;
    void'($value$plusargs("residency_bound=%d", residency_bound));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    random_state = 32'hC0FFEE11 ^ (seed * 32'h01000193);
    if (random_state == 0) random_state = 1;
    $display("test %s seed %0d clk_dfi period %0d ps", test_name, seed, period_ps);

    // Testbench state
    cycle = 0;
    failures = 0;
    timing = reset_timing();
    checks_armed = 0;
    dfi_reset_fall = -1;
    host_reset_fall = -1;
    reg_reset_fall = -1;
    dfi_reset_rise = 0;
    host_reset_rise = 0;
    reg_reset_rise = 0;
    phase_host_last = 0;
    phase_reg_history = 0;
    host_edges = 0;
    host_ready_last = 0;
    host_pin_at_edge = 0;
    host_reset_edges = 0;
    release_watch = 0;
    release_edges = 0;
    release_ready_edge = -1;
    host_hit_valid_last = 0;
    reg_ack_last = 0;
    reg_rdata_last = 0;
    reg_irq_last = 0;
    write_serial = 0;
    accept_judged = 0;
    residency_checked_longest = 0;
    residency_unchecked_longest = 0;
    writes_unchecked = 0;
    bank_rows_setting = 1;
    bank_rows_most = 0;
    bank_rows_judged = 0;
    refresh_starts_judged = 0;
    auto_mark = 0;
    expected_corrected = 0;
    expected_uncorrectable = 0;
    expected_uncorrectable_sc[0] = 0;
    expected_uncorrectable_sc[1] = 0;
    for (int sc = 0; sc < 2; sc++) begin
      for (int i = 0; i < 256; i++) marks[sc][i] = 0;
      for (int i = 0; i < 4; i++) offers[sc][i].valid = 0;
      command_last[sc].valid = 0;
      grants[sc] = 0;
      offers_made[sc] = 0;
      accepts_in_window[sc] = 0;
      first_accept_in_window[sc] = 0;
      last_accept_in_window[sc] = 0;
      occupancy_max[sc] = 0;
      occupied[sc] = 0;
      scrub_rd_crowd[sc] = 0;
    end
    window_open = 0;
    window_start = 0;
    window_end = 0;
    residency_max = 0;
    residency_longest = 0;
    writes_landed = 0;
    choose_residency_check();
    reads_seen = 0;
    host_current_valid = 0;
    host_current_taken = 0;
    host_current.write = 0;
    host_current.address = 0;
    host_current.enables = 0;
    host_current.data = 0;
    host_accepts = 0;
    first_accept_after_reset = -1;
    workload_on = 0;
    workload_lines = 0;
    watch_key = 32'hFFFF_FFFF;
    watch_read_cycle = -1;
    chase_scrub = 0;
    chase_spacing = 0;
    chase_count = 0;
    poison_forbidden = 0;
    reg_busy = 0;
    reg_done = 0;
    reg_drop = 0;
    reg_aborted = 0;
    poller_stop = 0;
    reg_result = 0;
    offer_mode = OFFERS_NONE;
    offer_percent = 0;
    hog_deadline = 1;
    for (int sc = 0; sc < 2; sc++) begin
      must_grant[sc] = -1;
      offer_legal_early[sc] = 0;
      refresh_preparations[sc] = 0;
      refresh_end_offers = 0;
      stream_ranks[sc] = 0;
      for (int r = 0; r < 2; r++) begin
        refresh_prepared[sc][r] = -1;
        refresh_prepared_at[sc][r] = -1;
        refresh_end_at[sc][r] = -1;
        urgent_seen[sc][r] = -1;
        urgent_start[sc][r] = -1;
        last_refresh[sc][r] = -1000000;
      end
    end
    urgent_watch = 0;
    urgent_count = 0;
    urgent_latency_max = 0;
    refresh_spacing_on = 0;
    slot_watch = 0;
    occupancy_limit = 0;
    u_dram0.configure(seed, timing);
    u_dram1.configure(seed, timing);

    // Pins
    clk_dfi = 0;
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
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
      offer_deadline[sc] = 0;
    end

    fork
      forever begin
        #(high_ps * 1ps) clk_dfi = 1;
        #((period_ps - high_ps) * 1ps) clk_dfi = 0;
      end
    join_none

    // All resets together at their shortest from power-up
    dfi_reset_fall = 0;
    host_reset_fall = 0;
    reg_reset_fall = 0;
    wait_cycles(64);
    release_reset_pins(1, 1, 1);
    checks_armed = 1;
    wait_ready("power-up reset");

    // The phase outputs follow the power-up state of the divider until the reset clears it, so the edge
    // count that times host traffic starts here. Counted from power-up, it moved the schedule by a cycle.
    host_edges = 0;

    run_test();

    if (residency_checked && residency_unchecked_longest > 0)
      $display("residency: longest %0.1f clk_host cycles over %0d checked writes, checked against %0d; %0.1f among %0d writes of phases not checked",
               residency_checked_longest, writes_landed - writes_unchecked, residency_bound, residency_unchecked_longest,
               writes_unchecked);
    else if (residency_checked)
      $display("residency: longest %0.1f clk_host cycles over %0d writes, checked against %0d", residency_longest,
               writes_landed, residency_bound);
    else $display("residency: longest %0.1f clk_host cycles, not checked: %s", residency_longest, residency_exemption);
    $display("bank rows: at most %0d other rows of a bank pending ahead of an accepted write, %0d writes judged",
             bank_rows_most, bank_rows_judged);
    if (reset_run()) $display("refresh starts: not judged, host resets leave dropped writes pending in the bench");
    else $display("refresh starts: %0d refreshes judged against the waiting host writes",
                  refresh_starts_judged);
    if (u_dram0.error_count + u_dram1.error_count != 0) failures += u_dram0.error_count + u_dram1.error_count;
    $display("[%0d] %s: %0d host accepts, %0d writes landed, %0d engine reads, grants %0d/%0d of %0d/%0d offers",
             cycle, test_name, host_accepts, writes_landed, reads_seen, grants[0], grants[1], offers_made[0],
             offers_made[1]);
    foreach (failure_kinds[kind]) $display("failures: %0d x %s", failure_kinds[kind], kind);
    if (failures == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d failures)", failures);
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
