// Host port registers and the H1 to H3 request pipeline.
module rse_host_port
  import rse_pkg::*;
(
  input  logic clk_host,
  input  logic rst_host,
  input  logic rst_host_next,
  input  logic scan_en,

  // HOST PINS
  input  logic host_req_valid,
  input  logic host_req_write,
  input  logic [39:0] host_req_addr,
  input  logic [63:0] host_req_be,
  input  logic [511:0] host_req_data,
  output logic host_req_ready,
  output logic port_shut,                      // ready low for four cycles: no write can merge
  output logic host_hit_valid,
  output logic host_hit,

  // ACCEPTANCE
  input  logic [1:0] ret_announce_valid,
  input  logic [1:0] dfi_idle,
  input  logic [1:0] accept_ok,
  input  logic [1:0] probe_hit,
  output logic [1:0][2:0] inflight_writes,

  // REQUEST PIPELINE
  output logic [1:0] h1_valid,
  output logic h1_write,
  output logic [30:0] h1_line,
  output logic [1:0] h2_valid,
  output logic h2_write,
  output logic [30:0] h2_line,
  output logic [1:0] h3_valid,
  output logic h3_write,
  output logic [63:0] h3_be,
  output logic [511:0] h3_data
);

  // PIN REGISTERS
  logic in_valid;
  line_addr_t in_addr;
  logic [63:0] in_be;
  logic [511:0] in_data;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= host_req_valid & host_req_ready;
    end
  end

  always_ff @(posedge clk_host) begin
    h1_write <= host_req_write;
    in_addr <= decode_addr(host_req_addr);
    in_be <= host_req_be;
    in_data <= host_req_data;
  end

  assign h1_valid = {in_valid & in_addr.sc, in_valid & ~in_addr.sc};
  assign h1_line = in_addr[30:0];

  // H2
  logic h2_req_valid;
  logic h2_sc;
  logic h2_gclk;
  logic [63:0] h2_be;
  logic [511:0] h2_data;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      h2_req_valid <= 1'b0;
    end else begin
      h2_req_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_host) begin
    if (in_valid) begin
      h2_sc <= in_addr.sc;
      h2_write <= h1_write;
      h2_line <= h1_line;
    end
  end

  rse_clock_gate u_h2_gate (
    .clk(clk_host),
    .enable(in_valid & h1_write),
    .test_en(scan_en),
    .gclk(h2_gclk)
  );

  always_ff @(posedge h2_gclk) begin
    h2_be <= in_be;
    h2_data <= in_data;
  end

  assign h2_valid = {h2_req_valid & h2_sc, h2_req_valid & ~h2_sc};

  // H3
  logic h3_req_valid;
  logic h3_sc;
  logic h3_gclk;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      h3_req_valid <= 1'b0;
    end else begin
      h3_req_valid <= h2_req_valid;
    end
  end

  always_ff @(posedge clk_host) begin
    if (h2_req_valid) begin
      h3_sc <= h2_sc;
      h3_write <= h2_write;
    end
  end

  rse_clock_gate u_h3_gate (
    .clk(clk_host),
    .enable(h2_req_valid & h2_write),
    .test_en(scan_en),
    .gclk(h3_gclk)
  );

  always_ff @(posedge h3_gclk) begin
    h3_be <= h2_be;
    h3_data <= h2_data;
  end

  assign h3_valid = {h3_req_valid & h3_sc, h3_req_valid & ~h3_sc};

  // WRITES IN FLIGHT
  // The port counts as one write whenever ready is high, because its
  // subchannel is not known before the request is registered.
  for (genvar s = 0; s < 2; s++) begin : g_inflight
    assign inflight_writes[s] = 3'(host_req_ready)
                              + 3'(h1_valid[s] & h1_write)
                              + 3'(h2_valid[s] & h2_write)
                              + 3'(h3_valid[s] & h3_write);
  end

  // READY
  logic [1:0] dfi_idle_xq;
  logic port_up;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      dfi_idle_xq <= '0;
    end else begin
      dfi_idle_xq <= dfi_idle;
    end
  end

  // After a host reset the port stays closed until the clk_dfi side has flushed both subchannels
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      port_up <= 1'b0;
    end else if (&dfi_idle_xq) begin
      port_up <= 1'b1;
    end
  end

  // A return announced in R0 closes the port in R1 on both subchannels. The port also closes on the
  // edge that asserts the reset, so that no write is taken at the first edge of H0 in reset.
  always_ff @(posedge clk_host) begin
    if (rst_host || rst_host_next) begin
      host_req_ready <= 1'b0;
    end else begin
      host_req_ready <= port_up & ~(|ret_announce_valid) & (&accept_ok);
    end
  end

  // While the port stays closed, no write can reach an entry to merge, so the merge buffers stop
  // holding partial lines for merges. The port counts as shut once ready has been low for four
  // cycles, when the last accepted write has passed H3 and every entry knows whether it is full.
  logic [1:0] closed_count;

  always_ff @(posedge clk_host) begin
    if (rst_host || host_req_ready) begin
      closed_count <= '0;
    end else if (closed_count != 2'd3) begin
      closed_count <= closed_count + 2'd1;
    end
  end

  assign port_shut = (closed_count == 2'd3) & ~host_req_ready;

  // READ PROBE
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      host_hit_valid <= 1'b0;
      host_hit <= 1'b0;
    end else begin
      host_hit_valid <= h2_req_valid & ~h2_write;
      host_hit <= h2_req_valid & ~h2_write & (h2_sc ? probe_hit[1] : probe_hit[0]);
    end
  end

endmodule
