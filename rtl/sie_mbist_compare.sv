module sie_mbist_compare (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        select,
  input  logic        enable,
  input  logic [63:0] read_data,
  input  logic [63:0] expected_data,
  output logic        fail,
  output logic [5:0]  fail_bit
);

  logic [63:0] selected_data;
  logic [63:0] difference;
  logic [5:0]  lowest;

  // The read data is masked outside the file's test, so that the compare
  // stays still while the unit reads in functional operation.
  assign selected_data = read_data & {64{select}};
  assign difference = selected_data ^ expected_data;

  always_comb begin
    lowest = '0;
    for (int b = 63; b >= 0; b--) begin
      if (difference[b]) begin
        lowest = 6'(b);
      end
    end
  end

  // clocked only at the edge after a read of the test
  logic compare_clk;

  sie_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    fail <= |difference;
    fail_bit <= lowest;
  end

endmodule
