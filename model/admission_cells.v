// Cell models for the admission proof, read by the formal frontend.
module fakeregfile_64x64 (
  input  wire wclk,
  input  wire rclk,
  input  wire wen_in,
  input  wire [5:0] waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire ren_in,
  input  wire [5:0] raddr_in,
  output wire [63:0] rdata_out
);

  // Read data is free in every step
  assign rdata_out = $anyseq;

endmodule
