// Timed gate-level check that the divided clock edges stay on root edges across every reset.
`timescale 1ps/1fs
module edge_sim_tb;

  localparam realtime PERIOD = 909.0;
  localparam realtime HALF = PERIOD / 2.0;
  localparam realtime SKEW_LIMIT = 60.0;
  localparam int DFI_RESET_CYCLES = 64;
  localparam int HOST_RESET_CYCLES = 2 * 32;      // in clk_dfi cycles
  localparam int REG_RESET_CYCLES = 4 * 4;        // in clk_dfi cycles
  localparam int RECOVERY_CYCLES = 160;           // clk_dfi release to register domain working, with margin

  // CLOCK AND RESETS
  logic clk_dfi = 1'b0;
  logic rst_dfi_n = 1'b0;
  logic rst_host_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // IDLE INPUTS
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [159:0] dfi0_rddata = '0;
  logic [1:0] dfi0_rddata_valid = '0;
  logic [159:0] dfi1_rddata = '0;
  logic [1:0] dfi1_rddata_valid = '0;
  logic slot0_offer_valid = 1'b0;
  logic [1:0] slot0_offer_cmd = '0;
  logic slot0_offer_rank = 1'b0;
  logic [4:0] slot0_offer_bank = '0;
  logic [17:0] slot0_offer_row = '0;
  logic [6:0] slot0_offer_col = '0;
  logic [7:0] slot0_offer_deadline = '0;
  logic slot1_offer_valid = 1'b0;
  logic [1:0] slot1_offer_cmd = '0;
  logic slot1_offer_rank = 1'b0;
  logic [4:0] slot1_offer_bank = '0;
  logic [17:0] slot1_offer_row = '0;
  logic [6:0] slot1_offer_col = '0;
  logic [7:0] slot1_offer_deadline = '0;

  // HOST AND REGISTER TRAFFIC
  logic host_req_valid = 1'b0;
  logic host_req_write = 1'b0;
  logic [39:0] host_req_addr = '0;
  logic [63:0] host_req_be = '0;
  logic [511:0] host_req_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // OUTPUTS
  logic [15:0] scan_out;
  logic phase_host;
  logic phase_reg;
  logic [13:0] dfi0_address_p0;
  logic [13:0] dfi0_address_p1;
  logic [1:0] dfi0_cs_p0;
  logic [1:0] dfi0_cs_p1;
  logic [159:0] dfi0_wrdata;
  logic [1:0] dfi0_wrdata_en;
  logic [1:0] dfi0_rddata_en;
  logic [13:0] dfi1_address_p0;
  logic [13:0] dfi1_address_p1;
  logic [1:0] dfi1_cs_p0;
  logic [1:0] dfi1_cs_p1;
  logic [159:0] dfi1_wrdata;
  logic [1:0] dfi1_wrdata_en;
  logic [1:0] dfi1_rddata_en;
  logic slot0_grant;
  logic slot0_issue_valid;
  logic [2:0] slot0_issue_cmd;
  logic slot0_issue_rank;
  logic [4:0] slot0_issue_bank;
  logic [17:0] slot0_issue_row;
  logic slot1_grant;
  logic slot1_issue_valid;
  logic [2:0] slot1_issue_cmd;
  logic slot1_issue_rank;
  logic [4:0] slot1_issue_bank;
  logic [17:0] slot1_issue_row;
  logic host_req_ready;
  logic host_hit_valid;
  logic host_hit;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  salatiga_rse dut (.*);

  // SDF
  // The simulator may annotate from its command line instead. The insertion check below fails a
  // run without the layout's delays either way.
  string sdf_file;
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) $sdf_annotate(sdf_file, dut, , , "MAXIMUM");
  end

  // SAMPLE CLOCK PINS
  // The include names the watched pins: pin_clock, pin_name, pin_domain (0 clk_dfi, 1 clk_host,
  // 2 clk_reg, 3 divider flop), pin_gated, and the crossing pairs cross_from and cross_to.
  `include "edge_sim_pins.svh"

  realtime rise_time [PINS];
  realtime fall_time [PINS];
  int rises_in_cycle [PINS];
  int width_misses = 0;
  logic armed = 1'b0;

  function automatic bit width_ok(realtime width, int step);
    int count;
    count = $rtoi(width / (HALF * step) + 0.5);
    return count >= 1 && width - count * HALF * step <= SKEW_LIMIT && count * HALF * step - width <= SKEW_LIMIT;
  endfunction

  for (genvar i = 0; i < PINS; i++) begin : watch
    always @(posedge pin_clock[i]) begin
      if (armed && fall_time[i] > 0 && !width_ok($realtime - fall_time[i], (pin_domain(i) == 1 || pin_domain(i) == 2) ? 2 : 1)) begin
        $display("edge_sim FAIL: low pulse of %0.1f ps at %s, %0.1f ns", $realtime - fall_time[i], pin_name(i), $realtime / 1000.0);
        width_misses++;
      end
      rise_time[i] = $realtime;
      rises_in_cycle[i]++;
    end
    always @(negedge pin_clock[i]) begin
      if (armed && rise_time[i] > 0 && !width_ok($realtime - rise_time[i], (pin_domain(i) == 1 || pin_domain(i) == 2) ? 2 : 1)) begin
        $display("edge_sim FAIL: high pulse of %0.1f ps at %s, %0.1f ns", $realtime - rise_time[i], pin_name(i), $realtime / 1000.0);
        width_misses++;
      end
      fall_time[i] = $realtime;
    end
  end

  // REFERENCE DIVIDER
  // The counter follows the specification: cleared in the first clk_dfi cycle after the synchronized
  // release of rst_dfi_n, that is on the third root edge after a release between root edges, and the
  // divider enters {clk_reg, clk_host} = 11 at counter 0.
  int count = -1;
  int release_edges = 0;
  bit clear_pending = 1'b0;
  int root_edge = 0;
  bit expect_host;
  bit expect_reg;
  bit expect_phase_host;
  bit expect_phase_reg;
  int clears = 0;

  // OFFSET FIGURES
  realtime offset_low [4];
  realtime offset_high [4];
  realtime spread_high [4];
  realtime cross_high = 0;
  realtime root_time = 0;
  realtime insertion_low = 1.0e9;
  realtime insertion_high = 0;
  int edges_checked [4];
  int misses = 0;
  int phase_misses = 0;

  initial begin
    for (int d = 0; d < 4; d++) begin
      offset_low[d] = 1.0e9;
      offset_high[d] = -1.0e9;
      spread_high[d] = 0;
      edges_checked[d] = 0;
    end
    for (int i = 0; i < PINS; i++) begin
      rise_time[i] = 0;
      fall_time[i] = 0;
      rises_in_cycle[i] = 0;
    end
  end

  task automatic miss(string text);
    misses++;
    if (misses <= 20) $display("edge_sim FAIL: %s at root edge %0d, %0.1f ns", text, root_edge, $realtime / 1000.0);
  endtask

  // Every root edge, one period later, all edges that it caused have reached the pins
  task automatic check_cycle;
    realtime dfi_sum;
    int dfi_count;
    realtime dfi_mean;
    realtime low [4];
    realtime high [4];

    dfi_sum = 0;
    dfi_count = 0;
    for (int d = 0; d < 4; d++) begin
      low[d] = 1.0e9;
      high[d] = -1.0e9;
    end

    for (int i = 0; i < PINS; i++) begin
      bit expected;
      expected = pin_domain(i) == 1 ? expect_host : pin_domain(i) == 2 ? expect_reg : 1'b1;
      if (rises_in_cycle[i] > 1) miss($sformatf("%0d rising edges in one root cycle at %s", rises_in_cycle[i], pin_name(i)));
      else if (rises_in_cycle[i] == 0 && expected && !pin_gated(i)) miss($sformatf("missing edge at %s", pin_name(i)));
      else if (rises_in_cycle[i] == 1 && !expected) miss($sformatf("extra edge at %s", pin_name(i)));
      if (rises_in_cycle[i] == 1) begin
        if (rise_time[i] < low[pin_domain(i)]) low[pin_domain(i)] = rise_time[i];
        if (rise_time[i] > high[pin_domain(i)]) high[pin_domain(i)] = rise_time[i];
        if (pin_domain(i) == 0) begin
          dfi_sum += rise_time[i];
          dfi_count++;
        end
      end
    end
    if (dfi_count == 0) return;
    dfi_mean = dfi_sum / dfi_count;
    if (dfi_mean - root_time < insertion_low) insertion_low = dfi_mean - root_time;
    if (dfi_mean - root_time > insertion_high) insertion_high = dfi_mean - root_time;

    // Offsets from the clk_dfi edge, taken as the mean over the clk_dfi samples
    for (int i = 0; i < PINS; i++) begin
      realtime offset;
      if (rises_in_cycle[i] != 1) continue;
      offset = rise_time[i] - dfi_mean;
      if (offset < offset_low[pin_domain(i)]) offset_low[pin_domain(i)] = offset;
      if (offset > offset_high[pin_domain(i)]) offset_high[pin_domain(i)] = offset;
      edges_checked[pin_domain(i)]++;
      if ((pin_domain(i) == 1 || pin_domain(i) == 2) && (offset > SKEW_LIMIT || offset < -SKEW_LIMIT))
        miss($sformatf("%s is %0.1f ps from the clk_dfi edge", pin_name(i), offset));
    end

    // Skew inside each domain
    for (int d = 0; d < 3; d++) begin
      if (high[d] < low[d]) continue;
      if (high[d] - low[d] > spread_high[d]) spread_high[d] = high[d] - low[d];
      if (high[d] - low[d] > SKEW_LIMIT) miss($sformatf("skew of %0.1f ps in domain %0d", high[d] - low[d], d));
    end

    // Crossing pairs that share this edge
    for (int p = 0; p < CROSSINGS; p++) begin
      realtime skew;
      if (rises_in_cycle[cross_from(p)] != 1 || rises_in_cycle[cross_to(p)] != 1) continue;
      skew = rise_time[cross_to(p)] - rise_time[cross_from(p)];
      if (skew < 0) skew = -skew;
      if (skew > cross_high) cross_high = skew;
      if (skew > SKEW_LIMIT) miss($sformatf("crossing %s to %s skewed by %0.1f ps", pin_name(cross_from(p)), pin_name(cross_to(p)), skew));
    end
  endtask

  // ROOT CLOCK AND REFERENCE
  // phase_host and phase_reg are read at the block pins just before each root edge, in the cycle
  // that they describe.
  always begin
    #(HALF) clk_dfi = 1'b1;

    if (count >= 0) begin
      if (phase_host !== expect_phase_host || phase_reg !== expect_phase_reg) begin
        phase_misses++;
        if (phase_misses <= 20)
          $display("edge_sim FAIL: phase_host %b phase_reg %b, expected %b %b, at root edge %0d, %0.1f ns",
                   phase_host, phase_reg, expect_phase_host, expect_phase_reg, root_edge, $realtime / 1000.0);
      end
    end

    // The divider state {clk_reg, clk_host} is 11, 10, 01, 00 at counter 0 to 3. A clear can
    // start a clk_reg edge without a clk_host edge, so each expected edge is taken from the
    // state on both sides of the root edge.
    if (release_edges > 0) release_edges--;
    if (release_edges == 0 && clear_pending) begin
      expect_host = count < 0 || count % 2 == 1;
      expect_reg = count < 0 || count >= 2;
      count = 0;
      clear_pending = 1'b0;
      clears++;
    end else if (count >= 0) begin
      count = (count + 1) % 4;
      expect_host = count % 2 == 0;
      expect_reg = count == 0;
    end
    expect_phase_host = count == 1 || count == 3;
    expect_phase_reg = count == 3;
    root_edge++;

    #(HALF) clk_dfi = 1'b0;
  end

  always @(posedge clk_dfi) begin
    root_time = $realtime;
    #(PERIOD - 1.0);
    if (armed) check_cycle();
    for (int i = 0; i < PINS; i++) rises_in_cycle[i] = 0;
  end

  // STIMULUS
  // Outputs are read half a cycle before the divided edge, and inputs change half a cycle after it
  int host_requests = 0;
  int reg_requests = 0;
  int reg_acks = 0;
  logic host_ready_seen = 1'b0;
  logic reg_ack_seen = 1'b0;
  int reg_wait = 0;
  int reg_aborts = 0;

  always @(negedge clk_dfi) begin
    if (count == 1 || count == 3) host_ready_seen = host_req_ready;
    if (count == 3) reg_ack_seen = reg_ack;

    if (count == 0 || count == 2) begin
      if (host_req_valid && host_ready_seen === 1'b1) host_requests++;
      if (!host_req_valid || host_ready_seen === 1'b1) begin
        host_req_valid = $urandom_range(0, 1);
        host_req_write = $urandom_range(0, 1);
        host_req_addr = {$urandom, $urandom} & 40'hff_ffff_ffc0;
        host_req_be = {$urandom, $urandom};
        host_req_data = {16{$urandom}};
      end
      host_ready_seen = 1'b0;
    end

    if (count == 0) begin
      // A register reset aborts the access with no acknowledge, so the request is given up
      if (reg_req && reg_ack_seen === 1'b1) begin
        reg_acks++;
        reg_req = 1'b0;
      end else if (reg_req && ++reg_wait > 24) begin
        reg_aborts++;
        reg_req = 1'b0;
      end else if (!reg_req && $urandom_range(0, 3) == 0) begin
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 16'($urandom_range(0, 15) * 4);
        reg_requests++;
        reg_wait = 0;
      end
      reg_ack_seen = 1'b0;
    end
  end

  // RESET SCENARIOS
  // Pins change on the falling root edge. A release of rst_dfi_n there is taken by the
  // synchronizer on the next root edge and the divider is cleared two edges later.
  task automatic wait_count(int value);
    do @(negedge clk_dfi); while (count != value);
  endtask

  task automatic hold_reset(bit dfi, bit host, bit register, int cycles);
    if (dfi) rst_dfi_n = 1'b0;
    if (host) rst_host_n = 1'b0;
    if (register) rst_reg_n = 1'b0;
    repeat (cycles) @(negedge clk_dfi);
    if (dfi) begin
      rst_dfi_n = 1'b1;
      release_edges = 3;
      clear_pending = 1'b1;
    end
    if (host) rst_host_n = 1'b1;
    if (register) rst_reg_n = 1'b1;
  endtask

  task automatic scenario(string name, bit dfi, bit host, bit register, int phase, int cycles);
    int start_clears;
    start_clears = clears;
    wait_count(phase);
    $display("edge_sim: %s, asserted at counter %0d for %0d clk_dfi cycles, %0.1f ns", name, phase, cycles, $realtime / 1000.0);
    hold_reset(dfi, host, register, cycles);
    repeat (RECOVERY_CYCLES) @(negedge clk_dfi);
    if (dfi && clears != start_clears + 1) miss("no divider clear after the clk_dfi reset");
  endtask

  function automatic string domain_name(int domain);
    case (domain)
      0: return "clk_dfi";
      1: return "clk_host";
      2: return "clk_reg";
      default: return "divider";
    endcase
  endfunction

  int lengths [3];

  initial begin
    // Power-up, every pin at its minimum length
    fork
      begin
        repeat (REG_RESET_CYCLES) @(negedge clk_dfi);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (HOST_RESET_CYCLES) @(negedge clk_dfi);
        rst_host_n = 1'b1;
      end
      begin
        repeat (DFI_RESET_CYCLES) @(negedge clk_dfi);
        rst_dfi_n = 1'b1;
        release_edges = 3;
      clear_pending = 1'b1;
      end
    join
    wait (count >= 0);
    repeat (8) @(negedge clk_dfi);
    armed = 1'b1;
    repeat (RECOVERY_CYCLES) @(negedge clk_dfi);

    // Each reset alone, then all three, asserted at every counter value. The first two phases use
    // the minimum length and the last two a longer one that also moves the release phase.
    for (int phase = 0; phase < 4; phase++) begin
      lengths[0] = phase < 2 ? DFI_RESET_CYCLES : DFI_RESET_CYCLES + 37 + phase;
      lengths[1] = phase < 2 ? HOST_RESET_CYCLES : HOST_RESET_CYCLES + 21 + phase;
      lengths[2] = phase < 2 ? REG_RESET_CYCLES : REG_RESET_CYCLES + 9 + phase;
      scenario("rst_dfi_n", 1, 0, 0, phase, lengths[0]);
      scenario("rst_host_n", 0, 1, 0, phase, lengths[1]);
      scenario("rst_reg_n", 0, 0, 1, phase, lengths[2]);
      scenario("all three", 1, 1, 1, phase, lengths[0]);
    end

    // RESULTS
    $display("edge_sim: %0d divider clears, %0d host requests taken, %0d register reads of %0d acknowledged, %0d given up",
             clears, host_requests, reg_acks, reg_requests, reg_aborts);
    $display("edge_sim: %-9s %8s %10s %10s %10s", "domain", "edges", "offset_min", "offset_max", "skew_max");
    for (int d = 0; d < 4; d++)
      $display("edge_sim: %-9s %8d %10.1f %10.1f %10.1f", domain_name(d), edges_checked[d], offset_low[d], offset_high[d], spread_high[d]);
    $display("edge_sim: crossing pairs, largest skew %0.1f ps", cross_high);
    $display("edge_sim: clk_dfi insertion %0.1f to %0.1f ps", insertion_low, insertion_high);
    if (insertion_low < 100.0) miss("clock tree without delay, so the layout's delays are not applied");
    if (edges_checked[1] == 0 || edges_checked[2] == 0) miss("no divided edge was seen");
    if (reg_acks == 0 || host_requests == 0) miss("no traffic was taken");
    if (misses + phase_misses + width_misses != 0)
      $fatal(1, "edge_sim FAIL: %0d edge, %0d phase and %0d width misses", misses, phase_misses, width_misses);
    $display("edge_sim PASS: %0d root edges, offsets within %0.0f ps", root_edge, SKEW_LIMIT);
    $finish;
  end

endmodule
