// Refresh interval, postponement credit and refresh requests of both ranks of one subchannel.
module rse_refresh
  import rse_pkg::*;
  import rse_dfi_pkg::*;
(
  input  logic clk_dfi,
  input  logic rst_dfi,
  input  dfi_timing_t timing,
  input  slot_cmd_t grant,                     // command on the DFI outputs this cycle
  input  logic [63:0] bank_open,
  input  logic [63:0] act_ok,
  input  logic [63:0] pre_ok,
  input  logic [1:0] refresh_window,
  input  logic [1:0] rank_waiting,             // per rank, engine requests queued
  input  logic [63:0] bank_wanted,
  input  logic [1:0][3:0] held_groups,         // per rank and bank index, a line in the merge buffer
  output slot_cmd_t request,                   // refresh or precharge for the next slot
  output logic [1:0] hold,                     // per rank, urgent: other commands held
  output logic [1:0][3:0] prepared,            // per rank and bank index, precharged for a REF not yet issued
  output logic [1:0][3:0] postponed            // signed, positive when postponed
);

  localparam logic signed [3:0] LIMIT = 4'sd4;
  localparam logic signed [3:0] PULL_LIMIT = -4'sd4;

  logic [1:0] candidate;
  logic [1:0] candidate_urgent;
  cmd_t [1:0] candidate_cmd;
  logic [1:0][1:0] index;

  for (genvar r = 0; r < 2; r++) begin : g_rank
    logic [15:0] interval;
    logic tick;
    logic done;
    logic signed [3:0] credit;
    logic signed [3:0] credit_next;
    logic urgent;
    logic owed;
    logic [31:0] rank_open;
    logic [31:0] rank_act_ok;
    logic [31:0] rank_pre_ok;
    logic [31:0] rank_wanted;
    logic [7:0] group_wanted;
    logic banks_free;
    logic behind;
    logic [7:0] group_open;
    logic [7:0] group_act_ok;
    logic [7:0] group_pre_ok;
    logic all_banks;
    logic ref_ready;
    logic pre_ready;
    logic busy;
    logic spent;
    logic allowed;

    assign rank_open = bank_open[32*r+:32];
    assign rank_act_ok = act_ok[32*r+:32];
    assign rank_pre_ok = pre_ok[32*r+:32];
    assign rank_wanted = bank_wanted[32*r+:32];

    // INTERVAL
    assign tick = timing.refresh_enable & (interval == timing.trefi - 16'd1);

    always_ff @(posedge clk_dfi) begin
      if (rst_dfi | ~timing.refresh_enable | tick) begin
        interval <= '0;
      end else begin
        interval <= interval + 16'd1;
      end
    end

    // CREDIT
    // A same-bank set counts as one refresh once its bank index 3 is done.
    assign done = grant.valid & (grant.source == SOURCE_REFRESH) & (grant.request.rank == 1'(r))
                & ((grant.cmd == CMD_REFAB) | ((grant.cmd == CMD_REFSB) & (index[r] == 2'd3)));

    always_comb begin
      credit_next = credit;
      if (tick & ~done & (credit != 4'sd7)) begin
        credit_next = credit + 4'sd1;
      end else if (done & ~tick) begin
        credit_next = credit - 4'sd1;
      end
    end

    always_ff @(posedge clk_dfi) begin
      if (rst_dfi | ~timing.refresh_enable) begin
        credit <= '0;
        index[r] <= '0;
      end else begin
        credit <= credit_next;
        if (grant.valid & (grant.source == SOURCE_REFRESH) & (grant.request.rank == 1'(r))
            & (grant.cmd == CMD_REFSB)) begin
          index[r] <= index[r] + 2'd1;
        end
      end
    end

    assign postponed[r] = credit;

    // Lines still in the merge buffer keep a refresh back only in the first 512 cycles of an
    // interval and while at most one is owed. Steady writes to one bank index would otherwise
    // hold its set until the rank falls behind and refreshes in bursts.
    assign behind = (credit > 4'sd1) | (|interval[15:9]);
    assign urgent = credit >= LIMIT;
    assign owed = credit > 4'sd0;

    // PREPARED BANKS
    always_ff @(posedge clk_dfi) begin
      if (rst_dfi | ~timing.refresh_enable) begin
        prepared[r] <= '0;
      end else if (grant.valid & (grant.source == SOURCE_REFRESH) & (grant.request.rank == 1'(r))) begin
        case (grant.cmd)
          CMD_PRESB: prepared[r] <= 4'b0001 << grant.request.bank[1:0];
          CMD_PREAB: prepared[r] <= 4'b1111;
          CMD_REFSB, CMD_REFAB: prepared[r] <= '0;
          default: ;
        endcase
      end
    end

    // READINESS
    // A prepared refresh keeps the kind of its precharge.
    assign all_banks = (|prepared[r]) ? (&prepared[r]) : ~timing.same_bank;

    for (genvar g = 0; g < 8; g++) begin : g_group
      assign group_open[g] = rank_open[4*g+index[r]];
      assign group_act_ok[g] = rank_act_ok[4*g+index[r]];
      assign group_pre_ok[g] = rank_pre_ok[4*g+index[r]];
      assign group_wanted[g] = rank_wanted[4*g+index[r]];
    end

    always_comb begin
      if (all_banks) begin
        ref_ready = (&rank_act_ok) & refresh_window[r];
        pre_ready = (&(~rank_open | rank_pre_ok)) & (|rank_open);
        banks_free = ~|rank_wanted & (~|held_groups[r] | behind);
      end else begin
        ref_ready = (&group_act_ok) & refresh_window[r];
        pre_ready = (&(~group_open | group_pre_ok)) & (|group_open);
        banks_free = ~|group_wanted & (~held_groups[r][index[r]] | behind);
      end
    end

    // SHARE WITH THE ENGINE
    // Every REFsb keeps the rank's ACTs back for tREFSBRD and its banks for
    // tRFCsb, and its precharge closes rows that lines still need. Refreshes
    // are pulled in only while the rank has no queued request, an owed one
    // takes one set between engine CAS commands of the rank, and neither
    // touches a bank that a queued line, a due WR or a line of the merge
    // buffer needs. Urgent ones go at once.
    always_ff @(posedge clk_dfi) begin
      if (rst_dfi | ~rank_waiting[r]) begin
        spent <= 1'b0;
      end else if (grant.valid & (grant.source == SOURCE_ENGINE) & is_cas(grant.cmd)
                   & (grant.request.rank == 1'(r))) begin
        spent <= 1'b0;
      end else if (done) begin
        spent <= 1'b1;
      end
    end

    assign allowed = urgent | (owed ? ~spent : ~rank_waiting[r]);

    // A refresh that is owed closes rows in empty slots, and only an urgent
    // one holds the rank, so postponement is spent before the traffic waits.
    // Ready bits do not show the command on the bus yet, and the request on
    // the arbiter may be granted now, so neither leaves room for another.
    // Once prepared, the REF goes as soon as it is ready, because lines that
    // want the prepared banks cannot activate them before it.
    assign busy = request.valid | (grant.valid & (grant.request.rank == 1'(r)));
    assign candidate[r] = timing.refresh_enable & ~busy
                        & ((|prepared[r]) ? ref_ready
                                          : allowed & (urgent | banks_free) & (credit > PULL_LIMIT)
                                            & (ref_ready | ((urgent | owed) & pre_ready)));
    assign candidate_urgent[r] = urgent;

    always_comb begin
      if (all_banks) begin
        candidate_cmd[r] = ref_ready ? CMD_REFAB : CMD_PREAB;
      end else begin
        candidate_cmd[r] = ref_ready ? CMD_REFSB : CMD_PRESB;
      end
    end

    // An ACT restarts tRAS and a RD or WR restarts tRTP or tWRPRE, so any of
    // them to the rank can keep the precharge from ever becoming legal. The
    // hold is taken from the next credit, so that it ends with the REF that
    // ends the urgency and the next slot decision already sees it gone.
    always_ff @(posedge clk_dfi) begin
      if (rst_dfi) begin
        hold[r] <= 1'b0;
      end else begin
        hold[r] <= (credit_next >= LIMIT) & timing.refresh_enable;
      end
    end
  end

  // REQUEST
  // With both ranks urgent, the rank that became urgent first goes first, so
  // a fixed order cannot keep one rank past its limit.
  logic elder;
  logic prefer_rank1;
  logic pick_rank;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      elder <= 1'b0;
    end else if (candidate_urgent[0] ^ candidate_urgent[1]) begin
      elder <= candidate_urgent[1];
    end
  end

  assign prefer_rank1 = candidate_urgent[1] & (~candidate_urgent[0] | elder);
  assign pick_rank = candidate[1] & (~candidate[0] | prefer_rank1);

  // REQUEST
  logic request_valid;
  cmd_t request_cmd;
  logic request_urgent;
  logic request_rank;
  logic [1:0] request_index;

  always_ff @(posedge clk_dfi) begin
    if (rst_dfi) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= |candidate;
    end
  end

  always_ff @(posedge clk_dfi) begin
    request_cmd <= candidate_cmd[pick_rank];
    request_urgent <= candidate_urgent[pick_rank];
    request_rank <= pick_rank;
    request_index <= index[pick_rank];
  end

  always_comb begin
    request = '0;
    request.valid = request_valid;
    request.cmd = request_cmd;
    request.source = SOURCE_REFRESH;
    request.request.kind = LREQ_RMW_RD;
    request.request.urgent = request_urgent;
    request.request.rank = request_rank;
    request.request.bank = {3'b000, request_index};
  end

endmodule
