// Merge buffer against its release 1.2 reference, for the admission proof.
module rse_merge_buffer_miter
  import rse_pkg::*;
(
  input  logic clk_host,
  input  logic rst_host,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [6:0] occupancy_limit,
  input  logic [7:0] urgent_age,
  input  logic [2:0] scrub_reserve,
  input  logic [1:0] bank_rows,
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
  input  logic [2:0] inflight_writes,
  input  logic port_open,
  input  logic port_shut,
  input  logic [1:0] credit_return,
  input  logic wb_valid,
  input  logic [5:0] wb_entry,
  input  wb_action_t wb_action,
  input  logic wb_uncorrectable,
  input  logic [511:0] wb_data,
  input  logic other_write_back,                // the other subchannel's write-back
  input  logic scrub_req_valid,
  input  logic [30:0] scrub_req_addr,
  input  logic stage_valid,
  input  logic [5:0] stage_entry,
  input  logic free_valid,
  input  logic [5:0] free_entry
);

  localparam int N = 12;

  // BOTH COPIES
  logic [6:0] occupancy_ref, occupancy_new;
  logic accept_ok_ref, accept_ok_new;
  logic [1:0][3:0] held_groups_ref, held_groups_new;
  logic probe_hit_ref, probe_hit_new;
  logic lreq_valid_ref, lreq_valid_new;
  line_req_t lreq_ref, lreq_new;
  logic scrub_req_done_ref, scrub_req_done_new;
  logic scrub_req_taken_ref, scrub_req_taken_new;
  logic [511:0] stage_data_ref, stage_data_new;
  logic [7:0] stage_poison_ref, stage_poison_new;

  // R4 DATA OF THE NEW COPY
  // The return path registers the decoder output on every write-back of either subchannel.
  logic [511:0] r4_data_new;

  always_ff @(posedge clk_host) begin
    if (wb_valid | other_write_back) r4_data_new <= wb_data;
  end

  rse_merge_buffer_ref #(
    .MERGE_ENTRIES(N)
  ) u_ref (
    .clk_host, .rst_host, .test_mode, .scan_en,
    .occupancy_limit, .urgent_age, .scrub_reserve, .bank_rows,
    .occupancy(occupancy_ref),
    .h1_valid, .h1_write, .h1_line, .h2_valid, .h2_write, .h2_line,
    .h3_valid, .h3_write, .h3_be, .h3_data, .inflight_writes, .port_open,
    .accept_ok(accept_ok_ref),
    .port_shut,
    .held_groups(held_groups_ref),
    .probe_hit(probe_hit_ref),
    .lreq_valid(lreq_valid_ref),
    .lreq(lreq_ref),
    .credit_return,
    .wb_valid, .wb_entry, .wb_action, .wb_uncorrectable, .wb_data,
    .scrub_req_valid, .scrub_req_addr,
    .scrub_req_done(scrub_req_done_ref),
    .scrub_req_taken(scrub_req_taken_ref),
    .stage_valid, .stage_entry, .free_valid, .free_entry,
    .stage_data(stage_data_ref),
    .stage_poison(stage_poison_ref)
  );

  rse_merge_buffer #(
    .MERGE_ENTRIES(N)
  ) u_new (
    .clk_host, .rst_host, .test_mode, .scan_en,
    .occupancy_limit, .urgent_age, .scrub_reserve, .bank_rows,
    .occupancy(occupancy_new),
    .h1_valid, .h1_write, .h1_line, .h2_valid, .h2_write, .h2_line,
    .h3_valid, .h3_write, .h3_be, .h3_data, .inflight_writes, .port_open,
    .accept_ok(accept_ok_new),
    .port_shut,
    .held_groups(held_groups_new),
    .probe_hit(probe_hit_new),
    .lreq_valid(lreq_valid_new),
    .lreq(lreq_new),
    .credit_return,
    .wb_valid, .wb_entry, .wb_action, .wb_uncorrectable, .r4_data(r4_data_new),
    .scrub_req_valid, .scrub_req_addr,
    .scrub_req_done(scrub_req_done_new),
    .scrub_req_taken(scrub_req_taken_new),
    .stage_valid, .stage_entry, .free_valid, .free_entry,
    .stage_data(stage_data_new),
    .stage_poison(stage_poison_new)
  );

  // COMMON RESET
  // The first rising edge resets both copies. Registers without a reset start at the same
  // value in both, as one power-up would leave them.
  logic initial_step = 1'b1;

  always_ff @(posedge clk_host) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) assume (rst_host);
  end

  // OUTPUTS
  always_comb begin
    accept_ok_port_check: assert (accept_ok_ref == accept_ok_new);
    held_groups_port_check: assert (held_groups_ref == held_groups_new);
    occupancy_port_check: assert (occupancy_ref == occupancy_new);
    probe_hit_port_check: assert (probe_hit_ref == probe_hit_new);
    lreq_valid_port_check: assert (lreq_valid_ref == lreq_valid_new);
    lreq_port_check: assert (lreq_ref == lreq_new);
    scrub_req_done_port_check: assert (scrub_req_done_ref == scrub_req_done_new);
    scrub_req_taken_port_check: assert (scrub_req_taken_ref == scrub_req_taken_new);
    stage_data_port_check: assert (stage_data_ref == stage_data_new);
    stage_poison_port_check: assert (stage_poison_ref == stage_poison_new);
  end

  // MACROS
  // Both copies read the same register-file model, whose read data is free in every step. It
  // is assumed equal in the two copies, which holds while their writes and reads are equal,
  // since the read data is registered.
  `define SAME_MACRO(macro) \
    assume (u_ref.macro.rd_data == u_new.macro.rd_data); \
    assert (u_ref.macro.wr_en == u_new.macro.wr_en); \
    assert (u_ref.macro.wr_addr == u_new.macro.wr_addr); \
    assert (u_ref.macro.wr_data == u_new.macro.wr_data); \
    assert (u_ref.macro.wr_mask == u_new.macro.wr_mask); \
    assert (u_ref.macro.rd_en == u_new.macro.rd_en); \
    assert (u_ref.macro.rd_addr == u_new.macro.rd_addr);

  always_comb begin
    `SAME_MACRO(u_mask)
    `SAME_MACRO(u_data0)
    `SAME_MACRO(u_data1)
    `SAME_MACRO(u_data2)
    `SAME_MACRO(u_data3)
    `SAME_MACRO(u_data4)
    `SAME_MACRO(u_data5)
    `SAME_MACRO(u_data6)
    `SAME_MACRO(u_data7)
  end

  // SHARED REGISTERS
  // Every register outside the admission logic is equal in the two copies. The proof script
  // lets the new copy read the reference's registers, and these checks are what justify that.
  `define SAME(name) \
    if (initial_step) assume (u_ref.name == u_new.name); \
    else assert (u_ref.name == u_new.name);

  always_comb begin
    `SAME(h2_same)
    `SAME(h2_forward)
    `SAME(probe_hit)
    `SAME(h3_entry)
    `SAME(h3_alloc)
    `SAME(alloc_ptr)
    `SAME(h4_valid)
    `SAME(h4_entry)
    `SAME(h4_mask)
    `SAME(r4_write)
    `SAME(r4_merge)
    `SAME(r4_uncorrectable)
    `SAME(r4_entry)
    `SAME(stage_poison)
    `SAME(credit_return_xq)
    `SAME(credits)
    `SAME(rate_cycle)
    `SAME(rate_count)
    `SAME(rate_limit)
    `SAME(occupancy)
    `SAME(patrol_used)
    `SAME(at_limit)
    `SAME(scrub_req_done)
    `SAME(scrub_req_taken)
    `SAME(sel_valid)
    `SAME(sel_entry)
    `SAME(lreq_valid)
    `SAME(lreq)
    `SAME(batch_rank)
    `SAME(batch_count)
    `SAME(last_group)
  end

  // The reference keeps its own R4 data, loaded only on its kept write-backs. Both start from one
  // power-up value, as the other registers do, and the macro checks compare what they write.
  always_comb begin
    if (initial_step) assume (u_ref.r4_data == r4_data_new);
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    always_comb begin
      `SAME(g_entry[i].u_entry.state)
      `SAME(g_entry[i].u_entry.tag)
      `SAME(g_entry[i].u_entry.blocker)
      `SAME(g_entry[i].u_entry.blocked)
      `SAME(g_entry[i].u_entry.patrol)
      `SAME(g_entry[i].u_entry.full)
      `SAME(g_entry[i].u_entry.cancel)
      `SAME(g_entry[i].u_entry.poison)
      `SAME(g_entry[i].u_entry.age)
    end
  end

  // SCRUB HOLD
  // Written differently in the two copies, so compared here, and the proof script then lets
  // the new copy read the reference's
  always_comb begin
    if (!initial_step) assert (u_ref.scrub_bank_held == u_new.scrub_bank_held);
  end

  // STORED PAIRS
  // Each stored bit of the new copy equals the comparison of the two tags that it stands
  // for. Tags have no reset, so the bits are assumed to start consistent with them.
  for (genvar i = 0; i < N; i++) begin : g_pair_row
    for (genvar j = i + 1; j < N; j++) begin : g_pair_column
      logic bank_match;
      logic row_match;

      assign bank_match = (u_new.ent_tag[i][30:25] == u_new.ent_tag[j][30:25]);
      assign row_match = (u_new.ent_tag[i][24:7] == u_new.ent_tag[j][24:7]);

      always_comb begin
        if (initial_step) begin
          assume (u_new.same_bank[i][j] == bank_match);
          assume (u_new.same_row[i][j] == row_match);
        end else begin
          bank_pair_check: assert (u_new.same_bank[i][j] == bank_match);
          row_pair_check: assert (u_new.same_row[i][j] == row_match);
        end
      end
    end
  end

endmodule

// Clock gate cell: the enable is latched while the clock is low. The proof script turns the
// gated registers into registers with an enable on clk_host.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
