// behavioural model of the kit's latch, transparent while its clock is low,
// for the project's own netlist simulations
module DLLx1_ASAP7_75t_L (
  input  logic D,
  input  logic CLK,
  output logic Q
);

  always @(CLK or D) begin
    if (CLK === 1'b0) begin
      Q <= D;
    end else if (CLK !== 1'b1) begin
      Q <= (Q === D) ? Q : 1'bx;
    end
  end

endmodule
