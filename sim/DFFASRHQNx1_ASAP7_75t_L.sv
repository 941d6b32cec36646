// behavioural model of the kit's flop with asynchronous reset and set, for the
// project's own netlist simulations
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK,
  output logic QN
);

  logic clock_before;

  always @(CLK or RESETN or SETN) begin
    if (RESETN === 1'b0) begin
      QN <= 1'b1;
    end else if (SETN === 1'b0) begin
      QN <= 1'b0;
    end else if (RESETN !== 1'b1 || SETN !== 1'b1) begin
      QN <= 1'bx;
    end else if (clock_before === 1'b0 && CLK === 1'b1) begin
      QN <= ~D;
    end else if (clock_before !== 1'b1 && CLK !== 1'b0 && clock_before !== CLK) begin
      QN <= (QN === ~D) ? QN : 1'bx;
    end
    clock_before = CLK;
  end

endmodule
