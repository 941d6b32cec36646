// behavioural model of the kit's flop, for the project's own netlist simulations
module DFFHQNx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic QN
);

  logic clock_before;

  // an edge from or to an unknown clock keeps only a state that the data agrees with
  always @(CLK) begin
    if (clock_before === 1'b0 && CLK === 1'b1) begin
      QN <= ~D;
    end else if (clock_before !== 1'b1 && CLK !== 1'b0 && clock_before !== CLK) begin
      QN <= (QN === ~D) ? QN : 1'bx;
    end
    clock_before = CLK;
  end

endmodule
