// Line request queue of one subchannel, which forms ACT, PRE, RD and WR from bank state.
module rse_cmd_queue
  import rse_pkg::*;
  import rse_dfi_pkg::*;
(
  input  logic clk_dfi,
  input  logic rst_dfi,
  input  logic host_rst_dfi,
  input  logic phase_host,
  input  logic scan_en,

  // line requests from clk_host
  input  logic lreq_valid,
  input  line_req_t lreq,

  // slot state
  input  slot_cmd_t grant,                     // command on the DFI outputs this cycle
  input  logic [63:0] bank_open,
  output logic [5:0] lookup_bank,              // bank of the arriving request
  input  logic [17:0] lookup_row,
  input  logic [63:0] act_ok,
  input  logic [63:0] pre_ok,
  input  logic [63:0] cas_ok,
  input  logic [15:0] early_act_window,
  input  logic [15:0] early_rd_window,
  input  logic [15:0] early_wr_window,
  input  logic [1:0] hold,                     // per rank, urgent refresh
  input  logic [1:0][3:0] prepared,            // per rank and bank index, held for a REF
  input  logic rd_full,
  input  logic write_early,                    // a WR waits until its line is staged
  input  logic write_ok,

  // line fetch for the early write mode
  output logic fetch_valid,
  output logic [5:0] fetch_entry,
  input  logic fetch_take,

  output slot_cmd_t pick,                      // engine candidate for the next slot
  output logic [1:0] rank_waiting,             // per rank, a request is queued
  output logic [63:0] bank_wanted,             // queued request or write due after its read
  output logic [4:0] occupancy
);

  localparam int ENTRIES = QUEUE_DEPTH;
  localparam int BATCH_LIMIT = 2;

  // CAPTURE
  logic capture_valid_xq;
  line_req_t capture_xq;
  logic capture_clk;
  logic arrive;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      capture_valid_xq <= 1'b0;
    end else if (phase_host) begin
      capture_valid_xq <= lreq_valid;
    end
  end

  rse_clock_gate u_capture_gate (
    .clk(clk_dfi),
    .enable(phase_host & lreq_valid),
    .test_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_xq <= lreq;
  end

  // The capture register holds for two cycles; the request is taken in the first.
  assign arrive = capture_valid_xq & ~phase_host & ~host_rst_dfi;

  // ARRIVAL STATE
  // The row store keeps the row of a closed bank too, so a hit needs the open
  // flag as well. Every open row counts, whoever opened it.
  logic [5:0] arrive_bank_index;
  logic arrive_open;
  logic arrive_hit;

  assign arrive_bank_index = {capture_xq.rank, capture_xq.bank};
  assign lookup_bank = arrive_bank_index;
  assign arrive_open = bank_open[arrive_bank_index];
  assign arrive_hit = arrive_open & (lookup_row == capture_xq.row);

  // GRANT SNOOP
  logic grant_engine_cas;

  assign grant_engine_cas = grant.valid & (grant.source == SOURCE_ENGINE) & is_cas(grant.cmd);

  function automatic logic [1:0] snoop(input slot_cmd_t command, input logic [1:0] state, input logic rank,
                                       input logic [4:0] bank, input logic [17:0] row);
    logic same_rank;
    logic same_bank;
    logic close;
    logic [1:0] next;
    same_rank = command.valid & (command.request.rank == rank);
    same_bank = same_rank & (command.request.bank == bank);
    close = ((command.cmd == CMD_PREPB) & same_bank) | ((command.cmd == CMD_PREAB) & same_rank)
          | ((command.cmd == CMD_PRESB) & same_rank & (command.request.bank[1:0] == bank[1:0]));
    next = state;
    if ((command.cmd == CMD_ACT) & same_bank) begin
      next = {1'b1, command.request.row == row};
    end else if (close) begin
      next = 2'b00;
    end
    return next;
  endfunction

  // ENTRIES
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] open;                    // the bank of the entry is open
  logic [ENTRIES-1:0] hit;                     // open at the row of the entry
  line_req_t [ENTRIES-1:0] entry;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;      // [i][j]: j arrived before i
  logic [ENTRIES-1:0][ENTRIES-1:0] same_bank;
  logic [ENTRIES-1:0] free_first;
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] leave;
  logic [1:0] arrive_state;

  always_comb begin
    free_first = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (~valid[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  assign write_slot = arrive ? free_first : '0;
  assign arrive_state = snoop(grant, {arrive_open, arrive_hit},
                              capture_xq.rank, capture_xq.bank, capture_xq.row);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    assign leave[i] = grant_engine_cas & (grant.slot == 4'(i));

    always_ff @(posedge clk_dfi) begin
      if (rst_dfi | host_rst_dfi) begin
        valid[i] <= 1'b0;
      end else if (write_slot[i]) begin
        valid[i] <= 1'b1;
      end else if (leave[i]) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk_dfi) begin
      if (write_slot[i]) begin
        {open[i], hit[i]} <= arrive_state;
      end else begin
        {open[i], hit[i]} <= snoop(grant, {open[i], hit[i]}, entry[i].rank, entry[i].bank, entry[i].row);
      end
    end

    rse_clock_gate u_entry_gate (
      .clk(clk_dfi),
      .enable(write_slot[i]),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    line_req_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= capture_xq;
    end

    assign entry[i] = stored;

    // order and bank relations, written with the later entry of each pair
    // Only pairs with i < j are stored. They are read only while both entries are valid, and then
    // the later entry of the pair wrote them, so [j][i] is the inverse order and the same bank.
    for (genvar j = 0; j < ENTRIES; j++) begin : g_pair
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
        assign same_bank[i][j] = 1'b0;
      end else if (i < j) begin : g_stored
        always_ff @(posedge clk_dfi) begin
          if (write_slot[i]) begin
            older[i][j] <= valid[j];
            same_bank[i][j] <= {entry[j].rank, entry[j].bank} == arrive_bank_index;
          end else if (write_slot[j]) begin
            older[i][j] <= 1'b0;
            same_bank[i][j] <= {entry[i].rank, entry[i].bank} == arrive_bank_index;
          end
        end
      end else begin : g_mirror
        assign older[i][j] = ~older[j][i];
        assign same_bank[i][j] = same_bank[j][i];
      end
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi | host_rst_dfi) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 5'(arrive) - 5'(grant_engine_cas);
    end
  end

  // BANKS IN USE
  // A line's WR is queued only once its read data has come back, so the bank
  // is marked from the RMW read until the WR or any precharge of the bank.
  logic [1:0] waiting_next;
  logic [63:0] queued;
  logic [63:0] write_due;

  always_comb begin
    waiting_next = '0;
    queued = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i]) begin
        waiting_next[entry[i].rank] = 1'b1;
        queued[{entry[i].rank, entry[i].bank}] = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 64; b++) begin : g_write_due
    logic engine_here;
    logic [1:0] state;

    assign engine_here = grant.valid & (grant.source == SOURCE_ENGINE)
                       & ({grant.request.rank, grant.request.bank} == 6'(b));
    assign state = snoop(grant, 2'b11, 1'(b / 32), 5'(b % 32), '0);

    always_ff @(posedge clk_dfi) begin
      if (rst_dfi | host_rst_dfi) begin
        write_due[b] <= 1'b0;
      end else if (engine_here & (grant.cmd == CMD_RD) & (grant.request.kind == LREQ_RMW_RD)) begin
        write_due[b] <= 1'b1;
      end else if ((engine_here & (grant.cmd == CMD_WR)) | ~state[1]) begin
        write_due[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi | host_rst_dfi) begin
      rank_waiting <= '0;
      bank_wanted <= '0;
    end else begin
      rank_waiting <= waiting_next;
      bank_wanted <= queued | write_due;
    end
  end

  // READY LOOKUP
  // Entry readiness is registered, so the pick below sees bank state of two
  // cycles before and masks the grants since then. The windows look two
  // cycles ahead, which keeps CAS commands at tCCD. The bank bits do not,
  // which adds two cycles to tRCD and tRP of engine commands only.
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] is_write;
  logic [63:0] act_free;
  logic [ENTRIES-1:0] fetched;                 // line fetched to the gearbox
  logic [63:0] prep_ok;

  for (genvar b = 0; b < 64; b++) begin : g_act_free
    assign act_free[b] = act_ok[b] & ~prepared[b / 32][b % 4];
  end

  assign prep_ok = act_free | pre_ok;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    logic [5:0] bank_index;
    logic [3:0] group_index;
    logic cas_ready;
    logic prep_ready;
    logic write_ahead;
    logic write_gate;

    // In the early mode only the oldest WR may go, and only with its line staged
    assign is_write[i] = entry[i].kind == LREQ_WR;
    assign write_ahead = |(older[i] & valid & is_write);
    assign write_gate = write_ok & (~write_early | (fetched[i] & ~write_ahead));
    assign bank_index = {entry[i].rank, entry[i].bank};
    assign group_index = {entry[i].rank, entry[i].bank[4:2]};
    assign cas_ready = cas_ok[bank_index] & (is_write[i] ? early_wr_window[group_index] & write_gate
                                                               : early_rd_window[group_index] & ~rd_full);
    assign prep_ready = prep_ok[bank_index] & (open[i] | early_act_window[group_index]);

    always_ff @(posedge clk_dfi) begin
      if (rst_dfi) begin
        ready[i] <= 1'b0;
      end else begin
        ready[i] <= valid[i] & ~hold[entry[i].rank] & (hit[i] ? cas_ready : prep_ready);
      end
    end
  end

  // LINE FETCH
  // The oldest WR without a fetched line is offered to the gearbox, which takes it when a slot
  // is free.
  logic [3:0] fetch_slot;
  logic [ENTRIES-1:0] fetch_now;
  logic [ENTRIES-1:0] fetch_candidate;
  logic [ENTRIES-1:0] fetch_oldest;
  logic [3:0] fetch_next_slot;
  logic [5:0] fetch_next_entry;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_fetch
    assign fetch_now[i] = fetch_take & (fetch_slot == 4'(i));

    always_ff @(posedge clk_dfi) begin
      if (write_slot[i]) begin
        fetched[i] <= 1'b0;
      end else if (fetch_now[i]) begin
        fetched[i] <= 1'b1;
      end
    end
  end

  assign fetch_candidate = {ENTRIES{write_early}} & valid & is_write & ~fetched & ~fetch_now;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_fetch_oldest
    assign fetch_oldest[i] = fetch_candidate[i] & ~(|(fetch_candidate & older[i]));
  end

  always_comb begin
    fetch_next_slot = '0;
    fetch_next_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (fetch_oldest[i]) begin
        fetch_next_slot = fetch_next_slot | 4'(i);
        fetch_next_entry = fetch_next_entry | entry[i].entry;
      end
    end
  end

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi | host_rst_dfi) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= |fetch_candidate;
    end
  end

  always_ff @(posedge clk_dfi) begin
    fetch_slot <= fetch_next_slot;
    fetch_entry <= fetch_next_entry;
  end

  // BATCHES
  // CAS commands keep the direction of the last one until BATCH_LIMIT of them
  // have gone, and then prefer the other direction. Rank alternation and bank
  // group interleaving follow from the ready bits, because tRANK and tCCD_S
  // are shorter than tWTR and tCCD_L.
  logic grant_cas;
  logic batch_write;
  logic [2:0] batch_count;
  logic prefer_write;

  assign grant_cas = grant.valid & is_cas(grant.cmd);

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      batch_write <= 1'b0;
      batch_count <= '0;
    end else if (grant_cas) begin
      batch_write <= grant.cmd == CMD_WR;
      if ((grant.cmd == CMD_WR) != batch_write) begin
        batch_count <= 3'd1;
      end else if (batch_count != 3'(BATCH_LIMIT)) begin
        batch_count <= batch_count + 3'd1;
      end
    end
  end

  assign prefer_write = batch_write ^ (batch_count == 3'(BATCH_LIMIT));

  // PICK
  // Ready bits lag two grants. Against those grants only the pairs that have
  // a DDR5 spacing above one slot are held back, and the arbiter applies the
  // one-cycle mask to the pick itself.
  function automatic logic spacing_conflict(input slot_cmd_t previous, input cmd_t cmd, input logic rank,
                                            input logic [4:0] bank);
    logic same_rank;
    logic rank_wide;
    logic conflict;
    same_rank = previous.request.rank == rank;
    rank_wide = (previous.cmd == CMD_PRESB) | (previous.cmd == CMD_PREAB) | (previous.cmd == CMD_REFAB)
              | (previous.cmd == CMD_REFSB);
    conflict = (is_cas(previous.cmd) & is_cas(cmd))
             | (same_rank & (rank_wide | (previous.request.bank == bank)))
             | (same_rank & (previous.cmd == CMD_ACT) & (cmd == CMD_ACT));
    return previous.valid & conflict;
  endfunction

  slot_cmd_t grant_previous;
  logic [ENTRIES-1:0] cas_candidate;
  logic [ENTRIES-1:0] prep_candidate;
  logic [ENTRIES-1:0] cas_preferred;
  logic [ENTRIES-1:0] cas_pool;
  logic [ENTRIES-1:0] cas_oldest;
  logic [ENTRIES-1:0] prep_oldest;
  logic [ENTRIES-1:0] chosen;
  cmd_t [ENTRIES-1:0] entry_cmd;

  // The spacing check reads the command, rank and bank of the last grant
  logic previous_valid;
  cmd_t previous_cmd;
  logic previous_rank;
  logic [4:0] previous_bank;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= grant.valid;
    end
  end

  always_ff @(posedge clk_dfi) begin
    previous_cmd <= grant.cmd;
    previous_rank <= grant.request.rank;
    previous_bank <= grant.request.bank;
  end

  always_comb begin
    grant_previous = '0;
    grant_previous.valid = previous_valid;
    grant_previous.cmd = previous_cmd;
    grant_previous.request.rank = previous_rank;
    grant_previous.request.bank = previous_bank;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_candidate
    logic conflict;
    logic blocked_cas;
    logic blocked_prep;

    always_comb begin
      if (hit[i]) begin
        entry_cmd[i] = is_write[i] ? CMD_WR : CMD_RD;
      end else begin
        entry_cmd[i] = open[i] ? CMD_PREPB : CMD_ACT;
      end
    end

    assign conflict = spacing_conflict(grant_previous, entry_cmd[i], entry[i].rank, entry[i].bank)
                    | spacing_conflict(grant, entry_cmd[i], entry[i].rank, entry[i].bank)
                    | slot_conflict(pick, entry_cmd[i], entry[i].rank);

    // CAS in age order within a bank, and no PRE under a row that is still wanted
    assign blocked_cas = |(same_bank[i] & older[i] & valid & hit);
    assign blocked_prep = |(same_bank[i] & valid & (hit | older[i]));

    assign cas_candidate[i] = ready[i] & valid[i] & hit[i] & ~conflict & ~blocked_cas;
    assign prep_candidate[i] = ready[i] & valid[i] & ~hit[i] & ~conflict & ~blocked_prep;
  end

  assign cas_preferred = cas_candidate & (prefer_write ? is_write : ~is_write);
  assign cas_pool = (|cas_preferred) ? cas_preferred : cas_candidate;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest
    assign cas_oldest[i] = cas_pool[i] & ~(|(cas_pool & older[i]));
    assign prep_oldest[i] = prep_candidate[i] & ~(|(prep_candidate & older[i]));
  end

  assign chosen = (|cas_candidate) ? cas_oldest : prep_oldest;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi | host_rst_dfi) begin
      pick.valid <= 1'b0;
    end else begin
      pick.valid <= |chosen;
    end
  end

  cmd_t pick_next_cmd;
  logic [3:0] pick_next_slot;
  line_req_t pick_next_request;

  // one-hot selection
  always_comb begin
    pick_next_cmd = CMD_ACT;
    pick_next_slot = '0;
    pick_next_request = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (chosen[i]) begin
        pick_next_cmd = cmd_t'(pick_next_cmd | entry_cmd[i]);
        pick_next_slot = pick_next_slot | 4'(i);
        pick_next_request = pick_next_request | entry[i];
      end
    end
  end

  always_ff @(posedge clk_dfi) begin
    pick.cmd <= pick_next_cmd;
    pick.source <= SOURCE_ENGINE;
    pick.slot <= pick_next_slot;
    pick.request <= pick_next_request;
  end

endmodule
