// Write-merge buffer of one subchannel.
module rse_merge_buffer
  import rse_pkg::*;
#(
  parameter int MERGE_ENTRIES = 64
) (
  input  logic clk_host,
  input  logic rst_host,
  input  logic test_mode,
  input  logic scan_en,

  // CONTROL AND STATUS
  input  logic [6:0] occupancy_limit,
  input  logic [7:0] urgent_age,
  input  logic [2:0] scrub_reserve,
  input  logic [1:0] bank_rows,
  output logic [6:0] occupancy,

  // HOST PIPELINE
  input  logic h1_valid,
  input  logic h1_write,
  input  logic [30:0] h1_line,
  input  logic h2_valid,
  input  logic h2_write,
  input  logic [30:0] h2_line,
  input  logic h3_valid,
  input  logic h3_write,
  input  logic [63:0] h3_be,
  input  logic [511:0] h3_data,
  input  logic [2:0] inflight_writes,          // writes at the port and in H1 to H3
  input  logic port_open,                      // host_req_ready: a request may be accepted now
  output logic accept_ok,
  input  logic port_shut,                      // the port stays closed: no write can merge
  output logic [1:0][3:0] held_groups,         // per rank and bank index, a line is held
  output logic probe_hit,

  // LINE REQUESTS
  output logic lreq_valid,
  output line_req_t lreq,
  input  logic [1:0] credit_return,

  // WRITE-BACK
  input  logic wb_valid,
  input  logic [5:0] wb_entry,
  input  wb_action_t wb_action,
  input  logic wb_uncorrectable,
  input  logic [511:0] r4_data,                // written back in R4, shared by both buffers

  // SCRUB CLAIM
  input  logic scrub_req_valid,
  input  logic [30:0] scrub_req_addr,
  output logic scrub_req_done,
  output logic scrub_req_taken,

  // STAGE READ AND FREE
  input  logic stage_valid,
  input  logic [5:0] stage_entry,
  output logic [511:0] stage_data,
  output logic [7:0] stage_poison,
  input  logic free_valid,                     // WR granted
  input  logic [5:0] free_entry
);

  localparam int N = MERGE_ENTRIES;
  localparam int IW = ENTRY_BITS;
  localparam int BATCH_LENGTH = 16;
  localparam int RATE_WINDOW = 128;
  localparam int RATE_FLOOR = 8;
  localparam int PAD = 2 ** $clog2(N);

  // SELECTION HELPERS
  function automatic logic [N-1:0] lowest_set(input logic [N-1:0] v);
    return v & (~v + 1'b1);
  endfunction

  function automatic logic [N-1:0] first_from(input logic [N-1:0] v, input logic [IW-1:0] start);
    logic [N-1:0] upper;
    for (int i = 0; i < N; i++) begin
      upper[i] = v[i] & (i >= int'(start));
    end
    return (|upper) ? lowest_set(upper) : lowest_set(v);
  endfunction

  function automatic logic [IW-1:0] encode(input logic [N-1:0] v);
    logic [IW-1:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (v[i]) index = index | IW'(i);
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [IW-1:0] index);
    logic [N-1:0] v;
    for (int i = 0; i < N; i++) begin
      v[i] = (index == IW'(i));
    end
    return v;
  endfunction

  function automatic logic [IW-1:0] next_index(input logic [IW-1:0] index);
    return (index == IW'(N - 1)) ? '0 : index + 1'b1;
  endfunction

  // Oldest set entry by a tree of age compares; ties go to the lower index
  function automatic logic [IW-1:0] oldest(input logic [N-1:0] v, input logic [N-1:0][7:0] ages);
    logic [PAD-1:0] node_valid;
    logic [PAD-1:0][7:0] node_age;
    logic [PAD-1:0][IW-1:0] node_index;
    logic left;
    node_valid = '0;
    node_age = '0;
    node_index = '0;
    for (int i = 0; i < N; i++) begin
      node_valid[i] = v[i];
      node_age[i] = ages[i];
      node_index[i] = IW'(i);
    end
    for (int width = PAD; width > 1; width = width / 2) begin
      for (int k = 0; k < width / 2; k++) begin
        left = node_valid[2*k] & (~node_valid[2*k+1] | (node_age[2*k] >= node_age[2*k+1]));
        node_valid[k] = node_valid[2*k] | node_valid[2*k+1];
        node_age[k] = left ? node_age[2*k] : node_age[2*k+1];
        node_index[k] = left ? node_index[2*k] : node_index[2*k+1];
      end
    end
    return node_index[0];
  endfunction

  // ENTRY VECTORS
  logic [N-1:0] ent_free;
  logic [N-1:0] ent_open;
  logic [N-1:0] ent_complete;
  logic [N-1:0] ent_scrub;
  logic [N-1:0] ent_patrol;
  logic [N-1:0] ent_full;
  logic [N-1:0] ent_urgent;
  logic [N-1:0] ent_aged;
  logic [N-1:0] ent_drain_ready;
  logic [N-1:0] ent_cancel;
  logic [N-1:0] host_match;
  logic [N-1:0] scrub_match;
  logic [30:0] ent_tag [N];
  logic [N-1:0][7:0] ent_age;
  logic at_limit;
  logic [7:0] ent_poison [N];

  logic [N-1:0] ent_alloc;
  logic [N-1:0] ent_claim;
  logic [N-1:0] ent_issue;
  logic [N-1:0] ent_wb_complete;
  logic [N-1:0] ent_wb_free;
  logic [N-1:0] ent_stage_free;
  logic [N-1:0] ent_full_load;
  logic [N-1:0] ent_cancel_set;
  logic [N-1:0] ent_poison_load;

  logic [30:0] new_tag;
  logic new_blocked;
  logic [IW-1:0] new_blocker;
  logic issue_write;
  logic full_value;
  logic [7:0] poison_value;

  // H1: COMPARE
  logic h1_write_valid;
  logic [N-1:0] same_now;
  logic forward_now;
  logic probe_now;
  logic h2_gclk;
  logic [N-1:0] h2_same;
  logic h2_forward;

  assign h1_write_valid = h1_valid & h1_write;
  assign same_now = host_match & ~ent_free & ~ent_scrub;
  assign ent_cancel_set = host_match & ent_scrub & {N{h1_write_valid}};
  assign forward_now = h2_valid & h2_write & (h1_line == h2_line);
  assign probe_now = (|(host_match & ~ent_free)) | forward_now;

  rse_clock_gate u_h2_gate (
    .clk(clk_host),
    .enable(h1_valid),
    .test_en(scan_en),
    .gclk(h2_gclk)
  );

  always_ff @(posedge h2_gclk) begin
    h2_same <= same_now;
  end

  always_ff @(posedge clk_host) begin
    h2_forward <= forward_now;
    probe_hit <= probe_now;
  end

  // H2: RESOLVE
  logic h2_write_valid;
  logic sel_valid;
  logic [IW-1:0] sel_entry;
  logic [N-1:0] sel_mask;
  logic [IW-1:0] h3_entry;
  logic h3_alloc;
  logic [N-1:0] stage_vec;
  logic [N-1:0] free_vec;
  logic [N-1:0] same;
  logic [N-1:0] mergeable;
  logic [N-1:0] blockers;
  logic hit;
  logic do_alloc;
  logic claim_now;
  logic [IW-1:0] alloc_ptr;
  logic [N-1:0] free_pick;
  logic [IW-1:0] hit_index;
  logic [IW-1:0] alloc_index;

  assign h2_write_valid = h2_valid & h2_write;
  assign sel_mask = decode(sel_entry) & {N{sel_valid}};
  assign stage_vec = decode(stage_entry[IW-1:0]) & {N{stage_valid}};
  assign free_vec = decode(free_entry[IW-1:0]) & {N{free_valid}};

  // A write that matched at H1 may find its entry closed by the drain since
  // then, so the hit is checked again here and falls back to allocation.
  assign same = h2_same | (decode(h3_entry) & {N{h2_forward}});
  assign mergeable = same & ent_open & ~sel_mask;
  assign hit = |mergeable;
  assign blockers = same & ~ent_free & ~mergeable & ~free_vec;
  assign do_alloc = h2_write_valid & ~hit;

  assign free_pick = first_from(ent_free, alloc_ptr);
  assign hit_index = encode(mergeable);
  assign alloc_index = encode(free_pick);
  assign ent_alloc = free_pick & {N{do_alloc}};
  assign ent_claim = free_pick & {N{claim_now}};

  // The scrub claim is refused while H2 allocates, so the two never share the tag bus
  assign new_tag = do_alloc ? h2_line : scrub_req_addr;
  assign new_blocked = |blockers;
  assign new_blocker = encode(blockers);

  always_ff @(posedge clk_host) begin
    if (h2_write_valid) begin
      h3_entry <= hit ? hit_index : alloc_index;
      h3_alloc <= ~hit;
    end
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      alloc_ptr <= '0;
    end else if (do_alloc | claim_now) begin
      alloc_ptr <= next_index(alloc_index);
    end
  end

  // MASK MACRO
  logic wb_merge_now;
  logic mask_rd_en;
  logic [5:0] mask_rd_addr;
  logic [63:0] mask_rd_data;
  logic h3_write_valid;
  logic [63:0] mask_wr_data;
  logic [63:0] mask_wr_mask;

  assign wb_merge_now = wb_valid & (wb_action == WB_MERGE);
  assign mask_rd_en = wb_merge_now | h2_write_valid;
  assign mask_rd_addr = wb_merge_now ? wb_entry : 6'(hit_index);
  assign h3_write_valid = h3_valid & h3_write;
  assign mask_wr_data = h3_alloc ? h3_be : '1;
  assign mask_wr_mask = h3_alloc ? '1 : h3_be;

  rse_sram_2p u_mask (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(h3_write_valid),
    .wr_addr(6'(h3_entry)),
    .wr_data(mask_wr_data),
    .wr_mask(mask_wr_mask),
    .rd_en(mask_rd_en),
    .rd_addr(mask_rd_addr),
    .rd_data(mask_rd_data)
  );

  // H3: FULL LINE DETECT
  logic h4_valid;
  logic h4_gclk;
  logic [IW-1:0] h4_entry;
  logic [63:0] h4_mask;
  logic [63:0] mask_base;
  logic [63:0] new_mask;

  // The mask read at H2 misses the write of the cycle before, so that write is bypassed
  assign mask_base = (h4_valid && h4_entry == h3_entry) ? h4_mask : mask_rd_data;
  assign new_mask = h3_alloc ? h3_be : (mask_base | h3_be);
  assign full_value = &new_mask;
  assign ent_full_load = decode(h3_entry) & {N{h3_write_valid}};

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      h4_valid <= 1'b0;
    end else begin
      h4_valid <= h3_write_valid;
    end
  end

  rse_clock_gate u_h4_gate (
    .clk(clk_host),
    .enable(h3_write_valid),
    .test_en(scan_en),
    .gclk(h4_gclk)
  );

  always_ff @(posedge h4_gclk) begin
    h4_entry <= h3_entry;
    h4_mask <= new_mask;
  end

  // R3: WRITE-BACK DECISION
  logic [N-1:0] wb_vec;
  logic wb_cancelled;
  logic wb_full_now;
  logic wb_keep;
  logic wb_drop;

  // A host write seen at H1 in this very cycle also cancels a scrub write-back
  assign wb_vec = decode(wb_entry[IW-1:0]);
  assign wb_cancelled = |((ent_cancel | ent_cancel_set) & wb_vec);
  assign wb_full_now = wb_valid & (wb_action == WB_FULL);
  assign wb_keep = wb_merge_now | (wb_full_now & ~wb_cancelled);
  assign wb_drop = wb_valid & ((wb_action == WB_RELEASE) | (wb_action == WB_FULL & wb_cancelled));
  assign ent_wb_complete = wb_vec & {N{wb_keep}};
  assign ent_wb_free = wb_vec & {N{wb_drop}};

  // R4: WRITE-BACK CONTROL
  logic r4_write;
  logic r4_merge;
  logic r4_uncorrectable;
  logic [5:0] r4_entry;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      r4_write <= 1'b0;
    end else begin
      r4_write <= wb_keep;
    end
  end

  always_ff @(posedge clk_host) begin
    if (wb_keep) begin
      r4_merge <= wb_merge_now;
      r4_uncorrectable <= wb_uncorrectable;
      r4_entry <= wb_entry;
    end
  end

  // Uncorrectable return: every codeword that the host did not cover in full is poisoned
  for (genvar k = 0; k < CODEWORDS; k++) begin : g_poison
    assign poison_value[k] = r4_uncorrectable & ~(&mask_rd_data[8*k+:8]);
  end

  assign ent_poison_load = decode(r4_entry[IW-1:0]) & {N{r4_write & r4_merge}};

  // DATA MACROS
  logic data_wr_en;
  logic [5:0] data_wr_addr;
  logic [63:0] data_wr_data [DATA_DEVICES];
  logic [63:0] data_wr_mask [DATA_DEVICES];
  logic [63:0] data_rd_data [DATA_DEVICES];

  assign data_wr_en = r4_write | h3_write_valid;
  assign data_wr_addr = r4_write ? r4_entry : 6'(h3_entry);

  // Macro d holds byte 8k+d of codeword k at bits [8k+:8]
  for (genvar d = 0; d < DATA_DEVICES; d++) begin : g_device
    for (genvar k = 0; k < CODEWORDS; k++) begin : g_codeword
      localparam int B = 8 * k + d;

      assign data_wr_data[d][8*k+:8] = r4_write ? r4_data[8*B+:8] : h3_data[8*B+:8];
      assign data_wr_mask[d][8*k+:8] = {8{r4_write ? (~r4_merge | ~mask_rd_data[B]) : h3_be[B]}};
      assign stage_data[8*B+:8] = data_rd_data[d][8*k+:8];
    end
  end

  rse_sram_2p u_data0 (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(data_wr_en),
    .wr_addr(data_wr_addr),
    .wr_data(data_wr_data[0]),
    .wr_mask(data_wr_mask[0]),
    .rd_en(stage_valid),
    .rd_addr(stage_entry),
    .rd_data(data_rd_data[0])
  );

  rse_sram_2p u_data1 (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(data_wr_en),
    .wr_addr(data_wr_addr),
    .wr_data(data_wr_data[1]),
    .wr_mask(data_wr_mask[1]),
    .rd_en(stage_valid),
    .rd_addr(stage_entry),
    .rd_data(data_rd_data[1])
  );

  rse_sram_2p u_data2 (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(data_wr_en),
    .wr_addr(data_wr_addr),
    .wr_data(data_wr_data[2]),
    .wr_mask(data_wr_mask[2]),
    .rd_en(stage_valid),
    .rd_addr(stage_entry),
    .rd_data(data_rd_data[2])
  );

  rse_sram_2p u_data3 (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(data_wr_en),
    .wr_addr(data_wr_addr),
    .wr_data(data_wr_data[3]),
    .wr_mask(data_wr_mask[3]),
    .rd_en(stage_valid),
    .rd_addr(stage_entry),
    .rd_data(data_rd_data[3])
  );

  rse_sram_2p u_data4 (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(data_wr_en),
    .wr_addr(data_wr_addr),
    .wr_data(data_wr_data[4]),
    .wr_mask(data_wr_mask[4]),
    .rd_en(stage_valid),
    .rd_addr(stage_entry),
    .rd_data(data_rd_data[4])
  );

  rse_sram_2p u_data5 (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(data_wr_en),
    .wr_addr(data_wr_addr),
    .wr_data(data_wr_data[5]),
    .wr_mask(data_wr_mask[5]),
    .rd_en(stage_valid),
    .rd_addr(stage_entry),
    .rd_data(data_rd_data[5])
  );

  rse_sram_2p u_data6 (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(data_wr_en),
    .wr_addr(data_wr_addr),
    .wr_data(data_wr_data[6]),
    .wr_mask(data_wr_mask[6]),
    .rd_en(stage_valid),
    .rd_addr(stage_entry),
    .rd_data(data_rd_data[6])
  );

  rse_sram_2p u_data7 (
    .clk(clk_host),
    .test_mode(test_mode),
    .wr_en(data_wr_en),
    .wr_addr(data_wr_addr),
    .wr_data(data_wr_data[7]),
    .wr_mask(data_wr_mask[7]),
    .rd_en(stage_valid),
    .rd_addr(stage_entry),
    .rd_data(data_rd_data[7])
  );

  // STAGE READ
  logic [7:0] stage_poison_next;

  assign ent_stage_free = free_vec;

  always_comb begin
    stage_poison_next = '0;
    for (int i = 0; i < N; i++) begin
      stage_poison_next = stage_poison_next | (ent_poison[i] & {8{stage_vec[i]}});
    end
  end

  always_ff @(posedge clk_host) begin
    if (stage_valid) begin
      stage_poison <= stage_poison_next;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < N; i++) begin : g_entry
    rse_merge_entry u_entry (
      .clk(clk_host),
      .rst(rst_host),
      .scan_en(scan_en),
      .host_line(h1_line),
      .scrub_line(scrub_req_addr),
      .host_match(host_match[i]),
      .scrub_match(scrub_match[i]),
      .alloc(ent_alloc[i]),
      .claim(ent_claim[i]),
      .new_tag(new_tag),
      .new_blocked(new_blocked),
      .new_blocker(new_blocker),
      .issue(ent_issue[i]),
      .issue_write(issue_write),
      .wb_complete(ent_wb_complete[i]),
      .wb_free(ent_wb_free[i]),
      .stage_free(ent_stage_free[i]),
      .full_load(ent_full_load[i]),
      .full_value(full_value),
      .cancel_set(ent_cancel_set[i]),
      .poison_load(ent_poison_load[i]),
      .poison_value(poison_value),
      .free_valid(free_valid),
      .free_index(free_entry),
      .urgent_age(urgent_age),
      .hold_off(at_limit | port_shut),
      .is_free(ent_free[i]),
      .is_open(ent_open[i]),
      .is_complete(ent_complete[i]),
      .is_scrub(ent_scrub[i]),
      .patrol(ent_patrol[i]),
      .full(ent_full[i]),
      .urgent(ent_urgent[i]),
      .aged(ent_aged[i]),
      .drain_ready(ent_drain_ready[i]),
      .age(ent_age[i]),
      .cancel(ent_cancel[i]),
      .tag(ent_tag[i]),
      .poison(ent_poison[i])
    );
  end

  // CREDITS
  logic [1:0] credit_return_xq;
  logic [4:0] credits;
  logic credit_ok;
  logic lreq_next;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      credit_return_xq <= '0;
    end else begin
      credit_return_xq <= credit_return;
    end
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      credits <= 5'(QUEUE_DEPTH);
    end else begin
      credits <= credits + 5'(credit_return_xq) - 5'(lreq_next);
    end
  end

  assign credit_ok = (credits != '0);

  // BANK ADMISSION
  // Every line in a bank waits for the row changes of the lines ahead of it there, about
  // 71 clk_host cycles each, so the port admits no write that could find more than
  // MERGE_CTRL bank rows (0: no limit) other rows of its bank in the buffer, in H1 and H2 or
  // in a waiting scrub request.
  // A write on the port while ready is high is not decoded yet and may go to any bank, so
  // ready stays high only while no bank holds more than bank rows - 1 rows, and opens
  // again one cycle later once no bank holds more than bank rows.
  localparam int M = N + 3;
  localparam int RW = $clog2(M + 1);
  logic [M-1:0] adm_valid;
  logic [M-1:0][5:0] adm_bank;
  logic [M-1:0][17:0] adm_row;
  logic [M-1:0][M-1:0] same_bank;
  logic [M-1:0][M-1:0] same_row;
  logic [N-1:0] tag_load;
  logic [N-1:0] scrub_same_bank;
  logic [N-1:0] scrub_same_row;
  logic [N-1:0] new_same_bank;
  logic [N-1:0] new_same_row;
  logic [M-1:0] row_first;
  logic [M-1:0][RW-1:0] row_count;
  logic bank_room;
  logic [RW-1:0] row_limit;
  logic [N-1:0] reserving;
  logic scrub_ask;                             // request not answered yet
  logic scrub_starved;                         // claim waited too long, port closed
  logic scrub_busy;                            // line in the buffer or at H1

  always_comb begin
    for (int i = 0; i < N; i++) begin
      adm_valid[i] = ~ent_free[i];
      adm_bank[i] = ent_tag[i][30:25];
      adm_row[i] = ent_tag[i][24:7];
    end
    adm_valid[N] = h1_valid & h1_write;
    adm_bank[N] = h1_line[30:25];
    adm_row[N] = h1_line[24:7];
    adm_valid[N+1] = h2_valid & h2_write;
    adm_bank[N+1] = h2_line[30:25];
    adm_row[N+1] = h2_line[24:7];
    adm_valid[N+2] = scrub_ask & ~scrub_busy;
    adm_bank[N+2] = scrub_req_addr[30:25];
    adm_row[N+2] = scrub_req_addr[24:7];
  end

  // Two entries are compared when either of them loads its tag, and the result is held, so
  // that only the lines in H1 and H2 and the scrub address meet every entry's comparators. The
  // tag comes from H2 or the scrub address, whose comparisons with the entries are needed here
  // anyway. Scan enable opens every tag's clock gate, so in the RTL all tags take one line and
  // every pair is set equal. In the scanned netlist shift loads chain data into the pairs. Only
  // pairs of two entries allocated since the last reset are read, and each is written then.
  assign tag_load = ent_alloc | ent_claim;

  for (genvar i = 0; i < N; i++) begin : g_new_pair
    assign scrub_same_bank[i] = (ent_tag[i][30:25] == scrub_req_addr[30:25]);
    assign scrub_same_row[i] = (ent_tag[i][24:7] == scrub_req_addr[24:7]);
    assign new_same_bank[i] = do_alloc ? same_bank[i][N+1] : scrub_same_bank[i];
    assign new_same_row[i] = do_alloc ? same_row[i][N+1] : scrub_same_row[i];
  end

  for (genvar i = 0; i < M; i++) begin : g_adm_row
    for (genvar j = 0; j < M; j++) begin : g_adm_col
      if (j == i) begin : g_self
        assign same_bank[i][j] = 1'b1;
        assign same_row[i][j] = 1'b1;
      end else if (j > i && j < N) begin : g_stored
        logic bank_equal;
        logic row_equal;

        always_ff @(posedge clk_host) begin
          if (scan_en) begin
            bank_equal <= 1'b1;
            row_equal <= 1'b1;
          end else if (tag_load[i]) begin
            bank_equal <= new_same_bank[j];
            row_equal <= new_same_row[j];
          end else if (tag_load[j]) begin
            bank_equal <= new_same_bank[i];
            row_equal <= new_same_row[i];
          end
        end

        assign same_bank[i][j] = bank_equal;
        assign same_row[i][j] = row_equal;
      end else if (j == N + 2 && i < N) begin : g_scrub
        assign same_bank[i][j] = scrub_same_bank[i];
        assign same_row[i][j] = scrub_same_row[i];
      end else if (j > i) begin : g_upper
        assign same_bank[i][j] = (adm_bank[i] == adm_bank[j]);
        assign same_row[i][j] = (adm_row[i] == adm_row[j]);
      end else begin : g_lower
        assign same_bank[i][j] = same_bank[j][i];
        assign same_row[i][j] = same_row[j][i];
      end
    end
  end

  // The first valid line of each row of a bank stands for the row
  always_comb begin
    for (int j = 0; j < M; j++) begin
      row_first[j] = adm_valid[j];
      for (int i = 0; i < j; i++) begin
        if (adm_valid[i] && same_bank[i][j] && same_row[i][j]) row_first[j] = 1'b0;
      end
    end
  end

  assign row_limit = RW'(bank_rows) - RW'(port_open);

  always_comb begin
    bank_room = 1'b1;
    for (int i = 0; i < M; i++) begin
      row_count[i] = '0;
      for (int j = 0; j < M; j++) begin
        row_count[i] = row_count[i] + RW'(row_first[j] & same_bank[i][j]);
      end
      if (adm_valid[i] && bank_rows != 2'd0 && (row_count[i] > row_limit)) bank_room = 1'b0;
    end
  end

  // HELD BANK INDICES
  // The refresh of the subchannel starts no REFsb set member on a bank index, and no REFab on a
  // rank, while a line here or in H1 and H2, or a waiting scrub request, is for it.
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      held_groups <= '0;
    end else begin
      held_groups <= '0;
      for (int i = 0; i < M; i++) begin
        if (adm_valid[i]) held_groups[adm_bank[i][5]][adm_bank[i][1:0]] <= 1'b1;
      end
    end
  end

  // RATE LIMIT
  // Little's law makes the mean residency the occupancy times the cycles per line, so the
  // occupancy is also held to 192 cycles' worth of the rate achieved in the last window of
  // 128 cycles (1.5 times the lines drained in it), with a floor that lets an idle buffer
  // take a short burst.
  logic [6:0] rate_cycle;
  logic [7:0] rate_count;
  logic [7:0] rate_limit;
  logic [8:0] rate_scaled;

  assign rate_scaled = 9'(rate_count) + 9'(rate_count[7:1]);

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      rate_cycle <= '0;
      rate_count <= '0;
      rate_limit <= 8'(RATE_FLOOR);
    end else begin
      rate_cycle <= rate_cycle + 7'd1;
      if (rate_cycle == 7'(RATE_WINDOW - 1)) begin
        rate_count <= 8'(free_valid);
        rate_limit <= (rate_scaled > 9'(RATE_FLOOR)) ? ((rate_scaled > 9'd255) ? 8'd255 : rate_scaled[7:0]) : 8'(RATE_FLOOR);
      end else begin
        rate_count <= rate_count + 8'(free_valid);
      end
    end
  end

  // OCCUPANCY AND ACCEPTANCE
  logic [7:0] reserve_limit;
  logic [7:0] limit;
  logic [7:0] committed;
  logic [6:0] patrol_used;                     // entries claimed by the scrubber
  logic patrol_freed;

  assign patrol_freed = |(free_vec & ent_patrol);

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      occupancy <= '0;
      patrol_used <= '0;
    end else begin
      occupancy <= occupancy + 7'(do_alloc | claim_now) - 7'(free_valid) - 7'(wb_drop);
      patrol_used <= patrol_used + 7'(claim_now) - 7'(patrol_freed) - 7'(wb_drop);
    end
  end

  // Host writes are held to their own share, whatever the patrol holds
  assign reserve_limit = 8'(N) - 8'(scrub_reserve);
  assign limit = (8'(occupancy_limit) < reserve_limit) ? 8'(occupancy_limit) : reserve_limit;
  assign committed = 8'(occupancy) - 8'(patrol_used) + 8'(inflight_writes);
  assign accept_ok = (committed < limit) & (committed < rate_limit) & bank_room & ~scrub_starved;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      at_limit <= 1'b0;
    end else begin
      at_limit <= (committed + 8'd1) >= limit;
    end
  end

  // SCRUB CLAIM
  logic scrub_held;
  logic scrub_wait;
  logic scrub_room;
  logic [N-1:0] scrub_bank_held;

  // The request stays up until it is answered, and the cycle of the answer does not ask again
  assign scrub_ask = scrub_req_valid & ~scrub_req_done;
  assign scrub_busy = (|(scrub_match & ~ent_free)) | (h1_write_valid & (h1_line == scrub_req_addr));

  // The claim waits while any line of another row of its bank is pending, host or scrub, so
  // that its read neither runs ahead of a waiting line nor closes a row between a line's RMW
  // read and its WR. Meanwhile the request counts as a row in the bank admission rule, which
  // keeps further rows out of the bank until the claim is made.
  assign scrub_bank_held = ~ent_free & scrub_same_bank & ~scrub_same_row;
  assign scrub_held = (|scrub_bank_held)
                    | (h1_write_valid & (h1_line[30:25] == scrub_req_addr[30:25]) & (h1_line[24:7] != scrub_req_addr[24:7]));
  assign scrub_wait = scrub_held | do_alloc;
  assign scrub_room = (8'(patrol_used) < (8'(N) - limit)) & credit_ok & (|ent_free);
  assign claim_now = scrub_ask & ~scrub_busy & ~scrub_wait & scrub_room;

  // WAIT BOUND
  // At bank rows 0, 2 or 3 the admission rule lets lines of the row that holds the bank keep
  // coming, so a claim that has waited 255 clk_host cycles closes the port until it is answered.
  // The lines in the bank then drain and the claim follows.
  logic [7:0] scrub_wait_count;

  always_ff @(posedge clk_host) begin
    if (rst_host || !(scrub_ask && !scrub_busy && scrub_wait)) begin
      scrub_wait_count <= '0;
    end else if (!scrub_starved) begin
      scrub_wait_count <= scrub_wait_count + 8'd1;
    end
  end

  assign scrub_starved = &scrub_wait_count;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      scrub_req_done <= 1'b0;
      scrub_req_taken <= 1'b0;
    end else begin
      scrub_req_done <= scrub_ask & (scrub_busy | ~scrub_wait);
      scrub_req_taken <= claim_now;
    end
  end

  // DRAIN PICK
  logic batch_rank;
  logic [3:0] batch_count;
  logic [2:0] last_group;
  logic [N-1:0] candidate;
  logic [N-1:0] in_batch;
  logic [N-1:0] other_group;
  logic [N-1:0] class_urgent;
  logic [N-1:0] class_aged;
  logic [N-1:0] bank_busy;
  logic [N-1:0] class_interleave;
  logic [N-1:0] class_rank;
  logic [N-1:0] pick_set;
  logic issue;

  // Line layout {rank[30], bank group[29:27], bank[26:25], row[24:7], col[6:0]}
  for (genvar i = 0; i < N; i++) begin : g_class
    assign in_batch[i] = (ent_tag[i][30] == batch_rank);
    assign other_group[i] = (ent_tag[i][29:27] != last_group);
  end

  // A line holds its bank from its request to its WR grant, and no open entry
  // for another row of that bank drains until then. Another row opened between a
  // line's RMW read and its WR would make the WR open the row again. A scrub line
  // holds its bank from its claim.
  assign reserving = (~ent_free & ~ent_open) | sel_mask;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      bank_busy[i] = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j != i && reserving[j] && same_bank[i][j] && !same_row[i][j]) bank_busy[i] = 1'b1;
      end
    end
  end

  assign candidate = ent_drain_ready & ~sel_mask & ~(ent_open & bank_busy);
  assign class_urgent = candidate & ent_urgent;
  // Entries past 128 cycles go oldest first ahead of the batch preference,
  // which keeps the drain close to allocation order under load.
  assign class_aged = candidate & ent_aged;
  assign class_interleave = candidate & in_batch & other_group;
  assign class_rank = candidate & in_batch;

  always_comb begin
    if (|class_urgent) begin
      pick_set = class_urgent;
    end else if (|class_aged) begin
      pick_set = class_aged;
    end else if (|class_interleave) begin
      pick_set = class_interleave;
    end else if (|class_rank) begin
      pick_set = class_rank;
    end else begin
      pick_set = candidate;
    end
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      sel_valid <= 1'b0;
    end else if (!sel_valid || issue) begin
      sel_valid <= |candidate;
    end
  end

  always_ff @(posedge clk_host) begin
    if (!sel_valid || issue) begin
      sel_entry <= oldest(pick_set, ent_age);
    end
  end

  // LINE REQUEST
  logic [N-1:0] sel_vec;
  logic [30:0] sel_tag;
  logic sel_urgent;
  line_req_t lreq_d;

  assign sel_vec = sel_mask;

  always_comb begin
    sel_tag = '0;
    for (int i = 0; i < N; i++) begin
      sel_tag = sel_tag | (ent_tag[i] & {31{sel_vec[i]}});
    end
  end

  assign issue_write = |(sel_vec & (ent_complete | ent_full));
  assign sel_urgent = |(sel_vec & ent_urgent);

  // A scrub claim must be answered in its cycle, so it takes the request slot
  assign issue = sel_valid & credit_ok & ~claim_now;
  assign ent_issue = sel_vec & {N{issue}};
  assign lreq_next = claim_now | issue;

  always_comb begin
    lreq_d.kind = claim_now ? LREQ_SCRUB_RD : (issue_write ? LREQ_WR : LREQ_RMW_RD);
    lreq_d.urgent = ~claim_now & sel_urgent;
    {lreq_d.rank, lreq_d.bank, lreq_d.row, lreq_d.col} = claim_now ? scrub_req_addr : sel_tag;
    lreq_d.entry = claim_now ? 6'(alloc_index) : 6'(sel_entry);
  end

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      lreq_valid <= 1'b0;
    end else begin
      lreq_valid <= lreq_next;
    end
  end

  always_ff @(posedge clk_host) begin
    if (lreq_next) begin
      lreq <= lreq_d;
    end
  end

  // BATCH ORDER
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      batch_rank <= 1'b0;
      batch_count <= '0;
      last_group <= '0;
    end else if (issue) begin
      last_group <= sel_tag[29:27];
      if (sel_tag[30] != batch_rank) begin
        batch_rank <= sel_tag[30];
        batch_count <= 4'd1;
      end else if (batch_count == 4'(BATCH_LENGTH - 1)) begin
        batch_rank <= ~batch_rank;
        batch_count <= '0;
      end else begin
        batch_count <= batch_count + 4'd1;
      end
    end
  end

endmodule
