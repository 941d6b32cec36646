module take_check
  import sie_pkg::*;
(
  input  logic         clk_core,
  input  logic         hclk,
  input  logic         rst_core_n,
  input  logic         hresetn,
  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [17:0]  in_tuser,
  input  logic         in_tlast,
  input  logic         in_tvalid,
  input  logic         spill_tready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [3:0]   ready_when_taken
);

  logic         in_tready;
  logic [255:0] spill_tdata;
  logic [31:0]  spill_tkeep;
  logic [17:0]  spill_tuser;
  logic         spill_tlast;
  logic         spill_tvalid;
  logic [255:0] res_tdata;
  logic [31:0]  res_tkeep;
  logic         res_tlast;
  logic         res_tvalid;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  sie u_sie (.*);

  // every lane sees a take only while it is ready itself
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_check
    assign ready_when_taken[lane] = !u_sie.gen_lane[lane].u_stager_lane.take || u_sie.gen_lane[lane].u_stager_lane.ready;
  end

endmodule
