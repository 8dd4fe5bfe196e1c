module rse_dram_model #(
  parameter bit SC = 1'b0
) (
  input  logic clk,
  input  logic [13:0] address_p0,
  input  logic [13:0] address_p1,
  input  logic [1:0] cs_p0,
  input  logic [1:0] cs_p1,
  input  logic [159:0] wrdata,
  input  logic [1:0] wrdata_en,
  input  logic [1:0] rddata_en,
  output logic [159:0] rddata,
  output logic [1:0] rddata_valid
);

  import rse_ref_pkg::*;

  localparam int NEVER = -1000000;

  typedef struct {
    int start;
    line_address_t address;
    coded_line_t line;
    int command_cycle;
  } burst_t;

  dram_event_t events[$];
  command_record_t last_command;

  // SETTINGS
  timing_t timing;
  int cycle;
  int phy_latency;
  int phy_gap_max;
  bit in_reset;                                  // DFI domain held in reset by the bench
  int reset_release_cycle;
  int error_count;
  bit trace;
  logic [31:0] random_state;

  // STORAGE AND INJECTED ERRORS
  coded_line_t storage[logic [30:0]];
  coded_line_t read_errors[logic [30:0]];        // added to every read of the line
  int first_read_device;                         // stored error on a line's first read, -1 off
  int first_read_percent;
  bit touched[logic [30:0]];

  // BANK STATE
  bit bank_open[2][32];
  logic [17:0] bank_row[2][32];
  int bank_act[2][32];
  int bank_pre[2][32];
  int bank_rd[2][32];
  int bank_wr[2][32];
  int group_act[2][8];
  int group_rd[2][8];
  int group_wr[2][8];
  int rank_act[2];
  int rank_rd[2];
  int rank_wr[2];
  int act_history[2][4];
  int any_cas;
  int any_rd;
  int refab_until[2];
  int refsb_until[2][4];
  int refsb_last[2];
  int refsb_next[2];
  int refreshes[2];                              // REFab or REFsb issued since the origin
  int refresh_origin;
  int debt_max[2];                               // highest and lowest refreshes owed
  int debt_min[2];
  int refresh_window;
  bit refresh_over[2];

  // DATA BUS
  burst_t write_bursts[$];
  burst_t read_bursts[$];
  burst_t returns[$];
  coded_line_t write_collect;
  int return_beat;
  int last_return_end;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void report(input string text);
    error_count++;
    if (error_count <= 20)
      $display("FAIL DRAM sc%0d cycle %0d: %s", SC, cycle, text);
  endfunction

  // CONTROL FROM THE TESTBENCH
  function automatic void configure(input int seed, input timing_t value);
    random_state = 32'h1234567 ^ (seed * 32'h9E3779B1) ^ (SC ? 32'h5555AAAA : 32'h0);
    if (random_state == 0) random_state = 1;
    timing = value;
    phy_latency = 1 + int'(next_random() % 6);
    phy_gap_max = int'(next_random() % 3);
    first_read_device = -1;
    first_read_percent = 0;
    refresh_window = 64;
    error_count = 0;
    trace = $test$plusargs("trace");
    cycle = 0;
    in_reset = 1;
    return_beat = 0;
    last_return_end = NEVER;
    events.delete();
    last_command.valid = 0;
    clear_bank_state(0);
  endfunction

  // Only a change of the refresh settings starts a new count
  function automatic void set_timing(input timing_t value);
    bit restart;
    restart = value.t_refi != timing.t_refi || value.same_bank != timing.same_bank ||
              value.refresh_enable != timing.refresh_enable;
    timing = value;
    if (!restart) return;
    refresh_origin = cycle;
    refreshes[0] = 0;
    refreshes[1] = 0;
  endfunction

  // After a change of refresh mode the engine keeps its own count and timer phase. The count is
  // taken from the status register and the phase is unknown, so the window grows to a whole interval.
  function automatic void sync_refresh(input bit rank, input int postponed);
    refreshes[rank] = -postponed * refresh_units();
    refresh_window = refresh_period();
    debt_max[rank] = postponed * refresh_units();
    debt_min[rank] = postponed * refresh_units();
  endfunction

  // A rank may hold an urgent refresh when four refreshes can be owed within the window
  function automatic bit refresh_may_be_urgent(input bit rank);
    int partial;
    if (!timing.refresh_enable || in_reset) return 0;
    partial = ((refreshes[rank] % refresh_units()) + refresh_units()) % refresh_units();
    return owed(rank, refresh_window) + partial >= 4 * refresh_units();
  endfunction

  // The engine may take no notice of merge-buffer lines once two refreshes can be owed within the
  // window, or once 512 cycles of its interval can have passed
  function automatic bit refresh_may_skip_lines(input bit rank);
    int partial;
    int position;
    if (!timing.refresh_enable || in_reset) return 1;
    partial = ((refreshes[rank] % refresh_units()) + refresh_units()) % refresh_units();
    if (owed(rank, refresh_window) + partial >= 2 * refresh_units()) return 1;
    if (cycle - refresh_origin < 0) return 1;
    position = (cycle - refresh_origin) % refresh_period();
    return position < refresh_window || position + refresh_window >= 512;
  endfunction

  function automatic void clear_bank_state(input int now);
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < 32; b++) begin
        bank_open[r][b] = 0;
        bank_row[r][b] = 0;
        bank_act[r][b] = NEVER;
        bank_pre[r][b] = NEVER;
        bank_rd[r][b] = NEVER;
        bank_wr[r][b] = NEVER;
      end
      for (int g = 0; g < 8; g++) begin
        group_act[r][g] = NEVER;
        group_rd[r][g] = NEVER;
        group_wr[r][g] = NEVER;
      end
      rank_act[r] = NEVER;
      rank_rd[r] = NEVER;
      rank_wr[r] = NEVER;
      for (int i = 0; i < 4; i++) begin
        act_history[r][i] = NEVER;
        refsb_until[r][i] = NEVER;
      end
      refab_until[r] = NEVER;
      refsb_last[r] = NEVER;
      refresh_window = 64;
      refsb_next[r] = 0;
      refreshes[r] = 0;
      debt_max[r] = 0;
      debt_min[r] = 0;
      refresh_over[r] = 0;
    end
    any_cas = NEVER;
    any_rd = NEVER;
    refresh_origin = now;
  endfunction

  function automatic coded_line_t peek(input line_address_t a);
    logic [30:0] key;
    key = a;
    if (storage.exists(key)) return storage[key];
    return encode_line(initial_data({SC, a}), 8'h00);
  endfunction

  function automatic void poke(input line_address_t a, input coded_line_t line);
    storage[a] = line;
  endfunction

  function automatic void inject_stored(input line_address_t a, input coded_line_t pattern);
    storage[a] = peek(a) ^ pattern;
  endfunction

  function automatic void inject_read(input line_address_t a, input coded_line_t pattern);
    read_errors[a] = pattern;
  endfunction

  function automatic void clear_read(input line_address_t a);
    if (read_errors.exists(a)) read_errors.delete(a);
  endfunction

  function automatic void set_first_read_errors(input int percent);
    first_read_percent = percent;
  endfunction

  function automatic coded_line_t read_value(input line_address_t a);
    coded_line_t line;
    line = peek(a);
    if (read_errors.exists(a)) line = line ^ read_errors[a];
    return line;
  endfunction

  function automatic bit write_in_flight();
    return write_bursts.size() != 0;
  endfunction

  function automatic bit read_in_flight();
    return read_bursts.size() != 0 || returns.size() != 0;
  endfunction

  // Refreshes owed, counted from the origin with a window either side. With same-bank refresh a
  // refresh is a set of four REFsb, one to each bank index, due every tREFI.
  function automatic int refresh_period();
    return timing.t_refi;
  endfunction

  function automatic int refresh_units();
    return timing.same_bank ? 4 : 1;
  endfunction

  function automatic int owed(input bit rank, input int shift);
    if (cycle - refresh_origin + shift < 0) return -refreshes[rank];
    return refresh_units() * ((cycle - refresh_origin + shift) / refresh_period()) - refreshes[rank];
  endfunction

  // COMMAND DECODE
  function automatic command_record_t decode(output bit legal_encoding);
    command_record_t c;
    logic [13:0] ca;
    bit rank;
    c.valid = 0;
    c.command = COMMAND_NONE;
    c.rank = 0;
    c.bank = 0;
    c.row = 0;
    c.col = 0;
    legal_encoding = 1;
    ca = address_p0;

    if (cs_p0 == 2'b11) begin
      if (cs_p1 != 2'b11) report($sformatf("cs_p1 %b active without a command on p0", cs_p1));
      if (address_p0 != 0 || address_p1 != 0)
        report($sformatf("deselected slot carries address p0 %h p1 %h", address_p0, address_p1));
      return c;
    end
    if (cs_p0 == 2'b00) begin
      report("cs_p0 selects both ranks");
      legal_encoding = 0;
      return c;
    end
    if (cs_p1 != 2'b11) report($sformatf("cs_p1 %b is not deselected", cs_p1));
    rank = (cs_p0 == 2'b01);                     // active low, bit r selects rank r
    c.valid = 1;
    c.rank = rank;
    c.bank = {ca[10:8], ca[7:6]};

    if (ca[1:0] == 2'b00) begin
      c.command = COMMAND_ACT;
      c.row = {address_p1[13], address_p1[12:0], ca[5:2]};
      if (ca[13:11] != 0) report($sformatf("ACT with CA[13:11] %b", ca[13:11]));
    end else if (ca[4:0] == 5'b01101) begin
      c.command = COMMAND_WR;
      c.col = address_p1[8:2];
      if (ca[5] != 1'b1 || ca[13:11] != 0) report($sformatf("WR p0 CA %h", ca));
      if (address_p1[0] != 1'b1 || address_p1[1] != 1'b0 || address_p1[13:9] != 5'b01111)
        report($sformatf("WR p1 CA %h", address_p1));
    end else if (ca[4:0] == 5'b11101) begin
      c.command = COMMAND_RD;
      c.col = address_p1[8:2];
      if (ca[5] != 1'b1 || ca[13:11] != 0) report($sformatf("RD p0 CA %h", ca));
      if (address_p1[1:0] != 2'b00 || address_p1[13:9] != 5'b11111)
        report($sformatf("RD p1 CA %h", address_p1));
    end else if (ca[4:0] == 5'b11011) begin
      c.command = COMMAND_PREPB;
      if (ca[5] != 0 || ca[13:11] != 0) report($sformatf("PREpb CA %h", ca));
    end else if (ca[4:0] == 5'b01011) begin
      c.command = ca[10] ? COMMAND_PRESB : COMMAND_PREAB;
      if (ca[5] != 0 || ca[9:8] != 0 || ca[13:11] != 0 || (!ca[10] && ca[7:6] != 0))
        report($sformatf("PREsb/PREab CA %h", ca));
      c.bank = {3'b000, ca[7:6]};
    end else if (ca[4:0] == 5'b10011) begin
      c.command = ca[10] ? COMMAND_REFSB : COMMAND_REFAB;
      if (ca[5] != 0 || ca[9:8] != 0 || ca[13:11] != 0 || (!ca[10] && ca[7:6] != 0))
        report($sformatf("REFsb/REFab CA %h", ca));
      c.bank = {3'b000, ca[7:6]};
    end else begin
      report($sformatf("unknown command, p0 CA %h", ca));
      legal_encoding = 0;
      c.valid = 0;
      return c;
    end

    if (c.command != COMMAND_ACT && c.command != COMMAND_RD && c.command != COMMAND_WR && address_p1 != 0)
      report($sformatf("one-cycle command with p1 address %h", address_p1));
    return c;
  endfunction

  // TIMING CHECKS
  function automatic void need(input int since, input int minimum, input string rule, input command_record_t c);
    if (cycle - since < minimum)
      report($sformatf("%s violated by %0s rank %0d bank %0d: %0d cycles, needs %0d", rule, c.command.name(),
                       c.rank, c.bank, cycle - since, minimum));
  endfunction

  function automatic void check_precharge(input bit r, input int b, input command_record_t c);
    if (!bank_open[r][b]) return;
    need(bank_act[r][b], timing.t_ras, $sformatf("tRAS (bank %0d)", b), c);
    need(bank_rd[r][b], timing.t_rtp, $sformatf("tRTP (bank %0d)", b), c);
    need(bank_wr[r][b], timing.t_wrpre, $sformatf("tWRPRE (bank %0d)", b), c);
    bank_open[r][b] = 0;
    bank_pre[r][b] = cycle;
  endfunction

  function automatic void check_refresh_ready(input bit r, input int b, input command_record_t c);
    if (bank_open[r][b]) report($sformatf("%s to rank %0d with bank %0d open", c.command.name(), r, b));
    need(bank_pre[r][b], timing.t_rp, $sformatf("tRP before refresh (bank %0d)", b), c);
  endfunction

  function automatic void apply(input command_record_t c);
    bit r;
    int b;
    int g;
    int other;
    logic [30:0] key;
    line_address_t a;
    burst_t burst;
    dram_event_t e;

    r = c.rank;
    b = c.bank;
    g = c.bank[4:2];
    other = !r;
    if (c.command != COMMAND_NONE)
      need(refab_until[r], 0, "tRFC1 (rank busy refreshing)", c);

    case (c.command)
      COMMAND_ACT: begin
        if (bank_open[r][b]) report($sformatf("ACT to open bank %0d rank %0d", b, r));
        need(bank_pre[r][b], timing.t_rp, "tRP", c);
        need(rank_act[r], timing.t_rrd_s, "tRRD_S", c);
        need(group_act[r][g], timing.t_rrd_l, "tRRD_L", c);
        need(act_history[r][3], timing.t_faw, "tFAW", c);
        need(refsb_until[r][b % 4], 0, "tRFCsb", c);
        need(refsb_last[r], timing.t_refsbrd, "tREFSBRD", c);
        for (int i = 3; i > 0; i--) act_history[r][i] = act_history[r][i - 1];
        act_history[r][0] = cycle;
        bank_open[r][b] = 1;
        bank_row[r][b] = c.row;
        bank_act[r][b] = cycle;
        group_act[r][g] = cycle;
        rank_act[r] = cycle;
      end

      COMMAND_RD, COMMAND_WR: begin
        if (!bank_open[r][b]) report($sformatf("%s to closed bank %0d rank %0d", c.command.name(), b, r));
        need(bank_act[r][b], timing.t_rcd, "tRCD", c);
        need(any_cas, timing.t_ccd_burst, "tCCD (data bus)", c);
        if (c.command == COMMAND_RD) begin
          need(rank_rd[r], timing.t_ccd_s, "tCCD_S", c);
          need(group_rd[r][g], timing.t_ccd_l, "tCCD_L", c);
          need(rank_wr[r], timing.t_wtr_s, "tWTR_S", c);
          need(group_wr[r][g], timing.t_wtr_l, "tWTR_L", c);
          need(rank_rd[other], timing.t_rank, "tRANK (RD to RD)", c);
          need(rank_wr[other], timing.t_rank, "tRANK (WR to RD)", c);
        end else begin
          need(rank_wr[r], timing.t_ccd_s, "tCCD_S", c);
          need(group_wr[r][g], timing.t_ccd_l_wr, "tCCD_L_WR", c);
          need(any_rd, timing.t_rtw, "tRTW", c);
          need(rank_wr[other], timing.t_rank, "tRANK (WR to WR)", c);
        end
        a.rank = r;
        a.bank = c.bank;
        a.row = bank_row[r][b];
        a.col = c.col;
        key = a;
        any_cas = cycle;
        if (c.command == COMMAND_RD) begin
          bank_rd[r][b] = cycle;
          group_rd[r][g] = cycle;
          rank_rd[r] = cycle;
          any_rd = cycle;
          burst.start = cycle + timing.t_rddata_en;
          burst.address = a;
          burst.command_cycle = cycle;
          burst.line = '0;
          read_bursts.push_back(burst);
        end else begin
          bank_wr[r][b] = cycle;
          group_wr[r][g] = cycle;
          rank_wr[r] = cycle;
          burst.start = cycle + timing.t_wrlat;
          burst.address = a;
          burst.command_cycle = cycle;
          burst.line = '0;
          write_bursts.push_back(burst);
          e.kind = EVENT_WRITE_COMMAND;
          e.cycle = cycle;
          e.command_cycle = cycle;
          e.address = a;
          e.line = '0;
          e.previous = '0;
          events.push_back(e);
        end
      end

      COMMAND_PREPB: begin
        check_precharge(r, b, c);
      end

      COMMAND_PRESB: begin
        for (int i = 0; i < 8; i++) check_precharge(r, 4 * i + b, c);
      end

      COMMAND_PREAB: begin
        for (int i = 0; i < 32; i++) check_precharge(r, i, c);
      end

      COMMAND_REFAB: begin
        if (timing.same_bank) report("REFab while same-bank refresh is selected");
        if (!timing.refresh_enable) report("REFab while refresh is disabled");
        for (int i = 0; i < 32; i++) check_refresh_ready(r, i, c);
        for (int i = 0; i < 4; i++) need(refsb_until[r][i], 0, "tRFCsb before REFab", c);
        refab_until[r] = cycle + timing.t_rfc1;
        refreshes[r] += 1;
      end

      COMMAND_REFSB: begin
        if (!timing.same_bank) report("REFsb while all-bank refresh is selected");
        if (!timing.refresh_enable) report("REFsb while refresh is disabled");
        if (b != refsb_next[r])
          report($sformatf("REFsb to bank index %0d, rotation expects %0d", b, refsb_next[r]));
        for (int i = 0; i < 8; i++) check_refresh_ready(r, 4 * i + b, c);
        need(refsb_until[r][b], 0, "tRFCsb (same bank index)", c);
        refsb_until[r][b] = cycle + timing.t_rfcsb;
        refsb_last[r] = cycle;
        refsb_next[r] = (b + 1) % 4;
        refreshes[r] += 1;
      end

      default: ;
    endcase

    if (c.command == COMMAND_REFAB || c.command == COMMAND_REFSB) begin
      e.kind = EVENT_REFRESH;
      e.cycle = cycle;
      e.command_cycle = cycle;
      e.address = '0;
      e.address.rank = r;
      e.address.bank = c.bank;
      e.line = '0;
      e.previous = '0;
      events.push_back(e);
    end
  endfunction

  // Legality of a command in the slot at cycle "at", without issuing it: 0 illegal, 1 legal,
  // 2 a PRE to a precharged bank, which the engine may grant or refuse
  function automatic int legal(input command_t command, input bit r, input logic [4:0] bank, input int at);
    int b;
    int g;
    int other;
    b = bank;
    g = bank[4:2];
    other = !r;
    if (at < refab_until[r]) return 0;
    case (command)
      COMMAND_ACT: begin
        if (bank_open[r][b]) return 0;
        if (at - bank_pre[r][b] < timing.t_rp || at - rank_act[r] < timing.t_rrd_s ||
            at - group_act[r][g] < timing.t_rrd_l || at - act_history[r][3] < timing.t_faw ||
            at < refsb_until[r][b % 4] || at - refsb_last[r] < timing.t_refsbrd)
          return 0;
        return 1;
      end
      COMMAND_RD: begin
        if (!bank_open[r][b]) return 0;
        if (at - bank_act[r][b] < timing.t_rcd || at - any_cas < timing.t_ccd_burst ||
            at - rank_rd[r] < timing.t_ccd_s || at - group_rd[r][g] < timing.t_ccd_l ||
            at - rank_wr[r] < timing.t_wtr_s || at - group_wr[r][g] < timing.t_wtr_l ||
            at - rank_rd[other] < timing.t_rank || at - rank_wr[other] < timing.t_rank)
          return 0;
        return 1;
      end
      COMMAND_PREPB: begin
        if (!bank_open[r][b]) return 2;
        if (at - bank_act[r][b] < timing.t_ras || at - bank_rd[r][b] < timing.t_rtp ||
            at - bank_wr[r][b] < timing.t_wrpre)
          return 0;
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // Postponed and pulled-in refreshes stay within four either way
  function automatic void check_refresh_debt();
    int late;
    int early;
    if (!timing.refresh_enable || in_reset) return;
    for (int r = 0; r < 2; r++) begin
      late = owed(r, -refresh_window);
      early = owed(r, refresh_window);
      if (early > debt_max[r]) debt_max[r] = early;
      if (late < debt_min[r]) debt_min[r] = late;
      // Past-due refreshes are the postponed ones; the current interval's own refresh is neither
      if (late > 4 * refresh_units() && !refresh_over[r])
        report($sformatf("rank %0d has %0d refresh commands postponed, more than four refreshes", r, late));
      if (early < -5 * refresh_units() && !refresh_over[r])
        report($sformatf("rank %0d has %0d refresh commands pulled in, more than four refreshes", r,
                         -early - refresh_units()));
      refresh_over[r] = (late > 4 * refresh_units() || early < -5 * refresh_units());
    end
  endfunction

  // DATA BUS
  function automatic void data_bus();
    logic [1:0] write_expected;
    logic [1:0] read_expected;
    int beat;
    dram_event_t e;
    logic [30:0] key;
    burst_t burst;
    int start;

    write_expected = 2'b00;
    if (write_bursts.size() != 0 && cycle >= write_bursts[0].start) begin
      write_expected = 2'b11;
      beat = cycle - write_bursts[0].start;
      write_collect[160 * beat +: 160] = wrdata;
      if (wrdata_en != 2'b11 && !in_reset)
        report($sformatf("wrdata_en %b in beat %0d of the WR at cycle %0d, t_wrlat %0d", wrdata_en, beat,
                         write_bursts[0].command_cycle, timing.t_wrlat));
      if (beat == 3) begin
        burst = write_bursts.pop_front();
        burst.line = write_collect;
        e.cycle = cycle;
        e.command_cycle = burst.command_cycle;
        e.address = burst.address;
        key = burst.address;
        e.previous = read_value(burst.address);
        if (wrdata_en == 2'b11 && !in_reset) begin
          storage[key] = burst.line;
          e.kind = EVENT_WRITE_DATA;
          e.line = burst.line;
        end else begin
          storage[key] = encode_line({16{next_random()}}, 8'hFF);
          e.kind = EVENT_WRITE_LOST;
          e.line = storage[key];
        end
        events.push_back(e);
      end
    end
    if (write_expected == 2'b00 && wrdata_en != 2'b00 && !in_reset && cycle - reset_release_cycle > 8)
      report($sformatf("wrdata_en %b with no WR %0d cycles before", wrdata_en, timing.t_wrlat));

    read_expected = 2'b00;
    if (read_bursts.size() != 0 && cycle >= read_bursts[0].start) begin
      read_expected = 2'b11;
      beat = cycle - read_bursts[0].start;
      if (rddata_en != 2'b11 && !in_reset)
        report($sformatf("rddata_en %b in beat %0d of the RD at cycle %0d, t_rddata_en %0d", rddata_en, beat,
                         read_bursts[0].command_cycle, timing.t_rddata_en));
      if (beat == 0) begin
        burst = read_bursts[0];
        burst.line = read_value(burst.address);
        key = burst.address;
        if (first_read_percent > 0 && !touched.exists(key) && int'(next_random() % 100) < first_read_percent) begin
          storage[key] = peek(burst.address) ^
                         device_error(int'(next_random() % 10), 8'(next_random() | 1), {next_random(), next_random()});
          burst.line = read_value(burst.address);
        end
        touched[key] = 1;
        start = burst.start + phy_latency;
        if (start < last_return_end + 1 + int'(next_random() % (phy_gap_max + 1)))
          start = last_return_end + 1 + int'(next_random() % (phy_gap_max + 1));
        last_return_end = start + 3;
        burst.start = start;
        returns.push_back(burst);
        e.kind = EVENT_READ;
        e.cycle = cycle;
        e.command_cycle = burst.command_cycle;
        e.address = burst.address;
        e.line = burst.line;
        e.previous = burst.line;
        events.push_back(e);
      end
      if (beat == 3) void'(read_bursts.pop_front());
    end
    if (read_expected == 2'b00 && rddata_en != 2'b00 && !in_reset && cycle - reset_release_cycle > 8)
      report($sformatf("rddata_en %b with no RD %0d cycles before", rddata_en, timing.t_rddata_en));

    // Read returns, in order, four beats each
    rddata_valid = 2'b00;
    rddata = {5{next_random()}};
    if (returns.size() != 0 && cycle >= returns[0].start) begin
      beat = cycle - returns[0].start;
      rddata_valid = 2'b11;
      rddata = returns[0].line[160 * beat +: 160];
      if (beat == 3) void'(returns.pop_front());
    end
  endfunction

  // ONE CLK_DFI CYCLE, CALLED AT THE FALLING EDGE
  function automatic void step(input int now, input bit reset_active);
    command_record_t c;
    bit legal;
    cycle = now;
    if (in_reset && !reset_active) begin
      clear_bank_state(now);
      reset_release_cycle = now;
    end
    if (!in_reset && reset_active) begin
      read_bursts.delete();
    end
    in_reset = reset_active;

    c = decode(legal);
    if (trace && c.valid)
      $display("DRAM sc%0d cycle %0d: %s rank %0d bank %0d row %h col %0d", SC, cycle, c.command.name(), c.rank,
               c.bank, c.row, c.col);
    if (in_reset && c.valid)
      report($sformatf("%s issued while the DFI domain is in reset", c.command.name()));
    if (c.valid) apply(c);
    last_command = c;
    check_refresh_debt();
    data_bus();
  endfunction

  initial begin
    rddata = '0;
    rddata_valid = 2'b00;
  end

endmodule
