// Both clocks of the bridge check run at steady periods with free phases.
// By default each half period is a free whole number of solver steps from 1
// to 4. With CLK_SLOW hclk toggles in every step and a half period of
// clk_core takes 1 to 8 steps, and with HCLK_SLOW the other way round. Every
// other input of the check is left undriven and is free in every step.
module bridge_hold_clocks;

`ifdef CLK_SLOW
  wire [2:0] hclk_half = 3'd0;
  (* anyconst *) reg [2:0] clk_half;
`elsif HCLK_SLOW
  (* anyconst *) reg [2:0] hclk_half;
  wire [2:0] clk_half = 3'd0;
`else
  (* anyconst *) reg [1:0] hclk_free;
  (* anyconst *) reg [1:0] clk_free;
  wire [2:0] hclk_half = {1'b0, hclk_free};
  wire [2:0] clk_half = {1'b0, clk_free};
`endif
  (* anyconst *) reg [2:0] hclk_phase;
  (* anyconst *) reg [2:0] clk_phase;

  reg [2:0] hclk_count;
  reg [2:0] clk_count;
  reg       hclk;
  reg       clk;
  reg       started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      hclk_count <= hclk_phase;
      clk_count <= clk_phase;
      hclk <= 1'b0;
      clk <= 1'b0;
    end else begin
      if (hclk_count >= hclk_half) begin
        hclk_count <= 3'd0;
        hclk <= !hclk;
      end else begin
        hclk_count <= hclk_count + 3'd1;
      end
      if (clk_count >= clk_half) begin
        clk_count <= 3'd0;
        clk <= !clk;
      end else begin
        clk_count <= clk_count + 3'd1;
      end
    end
  end

  bridge_hold_check u_check (
    .hclk (hclk),
    .clk  (clk)
  );

endmodule
