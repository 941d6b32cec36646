// The register file of both copies of the lane in the miter. They read the
// same free word, which stands for any register file whose output follows
// its pins alone and whose read address counts only with its read enable,
// as the simulation model's does. The miter checks the pins.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = stager_lane_miter.read_data;

endmodule
