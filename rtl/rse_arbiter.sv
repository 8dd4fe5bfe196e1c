// Slot decision of one subchannel among the host offer, refresh and the engine queue.
module rse_arbiter
  import rse_pkg::*;
  import rse_dfi_pkg::*;
(
  input  logic clk_dfi,
  input  logic rst_dfi,
  input  logic host_rst_dfi,

  // registered offer
  input  logic offer_valid,
  input  offer_cmd_t offer_cmd,
  input  logic offer_rank,
  input  logic [4:0] offer_bank,
  input  logic [17:0] offer_row,
  input  logic [6:0] offer_col,
  input  logic [7:0] offer_deadline,

  // registered candidates
  input  slot_cmd_t pick,
  input  slot_cmd_t refresh_request,

  // registered bank state
  input  logic [63:0] act_ok,
  input  logic [63:0] pre_ok,
  input  logic [63:0] cas_ok,
  input  logic [15:0] act_window,
  input  logic [15:0] rd_window,
  input  logic [1:0] hold,                     // per rank, urgent refresh
  input  logic [1:0][3:0] prepared,            // per rank and bank index, held for a REF
  input  logic rd_full,

  output slot_cmd_t grant,                     // command on the DFI outputs this cycle
  output dfi_command_t command_next            // DFI command outputs of the next cycle
);

  // OFFER
  slot_cmd_t offer;
  logic [5:0] offer_index;
  logic [3:0] offer_group;
  logic offer_ready;
  logic offer_legal;

  assign offer.valid = offer_valid;
  assign offer.source = SOURCE_OFFER;
  assign offer.slot = '0;
  assign offer.request.kind = LREQ_HOST_RD;
  assign offer.request.urgent = 1'b0;
  assign offer.request.rank = offer_rank;
  assign offer.request.bank = offer_bank;
  assign offer.request.row = offer_row;
  assign offer.request.col = offer_col;
  assign offer.request.entry = '0;

  always_comb begin
    case (offer_cmd)
      OFFER_ACT: offer.cmd = CMD_ACT;
      OFFER_RD: offer.cmd = CMD_RD;
      default: offer.cmd = CMD_PREPB;
    endcase
  end

  assign offer_index = {offer_rank, offer_bank};
  assign offer_group = {offer_rank, offer_bank[4:2]};

  always_comb begin
    case (offer_cmd)
      OFFER_ACT: offer_ready = act_ok[offer_index] & act_window[offer_group]
                             & ~prepared[offer_rank][offer_bank[1:0]];
      OFFER_RD: offer_ready = cas_ok[offer_index] & rd_window[offer_group] & ~rd_full;
      OFFER_PRE: offer_ready = pre_ok[offer_index];
      default: offer_ready = 1'b0;
    endcase
  end

  // An urgent refresh holds every other command to its rank. A PRE is held
  // too, because a grant to the rank masks the refresh request in the next
  // slot, and a stream of them would keep the refresh out.
  assign offer_legal = offer.valid & offer_ready & ~hold[offer_rank]
                     & ~slot_conflict(grant, offer.cmd, offer.request.rank);

  // ENGINE
  // The pick was checked against bank state one cycle earlier and against the
  // grants of that cycle, so only the current grant and the late blocks remain.
  logic engine_legal;
  logic engine_blocked;

  assign engine_blocked = ((pick.cmd == CMD_RD) & rd_full) | hold[pick.request.rank];
  assign engine_legal = pick.valid & ~host_rst_dfi & ~engine_blocked
                      & ~slot_conflict(grant, pick.cmd, pick.request.rank);

  // REFRESH
  logic refresh_legal;

  assign refresh_legal = refresh_request.valid
                       & ~slot_conflict(grant, refresh_request.cmd, refresh_request.request.rank);

  // DEADLINES
  // Refresh has deadline 0 when urgent and 255 otherwise; the engine has 0
  // when urgent, 255 for a scrub read and 128 otherwise. Ties go to refresh,
  // then to the engine.
  logic engine_scrub;
  logic refresh_before_engine;
  logic refresh_before_offer;
  logic engine_before_offer;
  logic offer_below_255;
  logic take_refresh;
  logic take_engine;
  logic take_offer;

  assign engine_scrub = pick.request.kind == LREQ_SCRUB_RD;
  assign offer_below_255 = ~(&offer_deadline);

  assign refresh_before_engine = refresh_request.request.urgent | (~pick.request.urgent & engine_scrub);
  assign refresh_before_offer = refresh_request.request.urgent | ~offer_below_255;
  always_comb begin
    if (pick.request.urgent) begin
      engine_before_offer = 1'b1;
    end else if (engine_scrub) begin
      engine_before_offer = ~offer_below_255;
    end else begin
      engine_before_offer = offer_deadline[7];
    end
  end

  assign take_refresh = refresh_legal & (~engine_legal | refresh_before_engine)
                      & (~offer_legal | refresh_before_offer);
  assign take_engine = engine_legal & ~take_refresh & (~offer_legal | engine_before_offer);
  assign take_offer = offer_legal & ~take_refresh & ~take_engine;

  // GRANT
  slot_cmd_t grant_next;

  always_comb begin
    if (take_refresh) begin
      grant_next = refresh_request;
    end else if (take_engine) begin
      grant_next = pick;
    end else begin
      grant_next = offer;
    end
    grant_next.valid = ~rst_dfi & (take_refresh | take_engine | take_offer);
  end

  always_ff @(posedge clk_dfi) begin
    grant <= grant_next;
  end

  always_comb begin
    if (grant_next.valid) begin
      command_next = encode_command(grant_next.cmd, grant_next.request.rank, grant_next.request.bank,
                                    grant_next.request.row, grant_next.request.col);
    end else begin
      command_next = DFI_DESELECT;
    end
  end

endmodule
