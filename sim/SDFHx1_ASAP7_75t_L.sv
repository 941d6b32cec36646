// behavioural model of the kit's scan flop, for the project's own netlist simulations
module SDFHx1_ASAP7_75t_L (
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK,
  output logic QN
);

  logic selected;
  logic clock_before;

  assign selected = SE ? SI : D;

  // An edge from or to an unknown clock keeps the state only where the data
  // agrees with it, so that a clock gate with an unknown enable shows up.
  always @(CLK) begin
    if (clock_before === 1'b0 && CLK === 1'b1) begin
      QN <= ~selected;
    end else if (clock_before !== 1'b1 && CLK !== 1'b0 && clock_before !== CLK) begin
      QN <= (QN === ~selected) ? QN : 1'bx;
    end
    clock_before = CLK;
  end

endmodule
