module sie (clk_core, hclk, rst_core_n, hresetn, scan_en, scan_mode, scan_in, scan_out);
 input clk_core;
 input hclk;
 input rst_core_n;
 input hresetn;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire f0qn, f1qn, wordqn, failqn, h0qn, d0, observed, functional, write_enable, read_pin, read_repeated, read_data, compared_data, difference, fail_d;

 SDFHx1_ASAP7_75t_L \u_bank.f0  (.CLK(clk_core), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(f0qn));
 SDFHx1_ASAP7_75t_L \u_bank.test_word_reg  (.CLK(clk_core), .D(observed), .SE(scan_en), .SI(f0qn), .QN(wordqn));
 SDFHx1_ASAP7_75t_L \u_bank.f1  (.CLK(clk_core), .D(read_data), .SE(scan_en), .SI(wordqn), .QN(f1qn));
 SDFHx1_ASAP7_75t_L \u_bank.u_compare.fail_reg  (.CLK(clk_core), .D(fail_d), .SE(scan_en), .SI(f1qn), .QN(failqn));
 SDFHx1_ASAP7_75t_L \u_other.h0  (.CLK(hclk), .D(h0qn), .SE(scan_en), .SI(scan_in[1]), .QN(h0qn));
 XOR2x2_ASAP7_75t_L \u_bank.observe  (.A(f0qn), .B(f1qn), .Y(observed));
 INVx1_ASAP7_75t_L \u_bank.functional_mode  (.A(scan_mode), .Y(functional));
 AND2x2_ASAP7_75t_L \u_bank.write_gate  (.A(f1qn), .B(functional), .Y(write_enable));
 fakeregfile_128x64 \u_bank.u_macro  (.rclk(clk_core), .wclk(clk_core), .ren_in(f1qn), .wen_in(write_enable), .raddr_in(f1qn),
   .waddr_in(f0qn), .wdata_in(f0qn), .rdata_out(read_pin));
 BUFx2_ASAP7_75t_L \u_bank.read_repeater  (.A(read_pin), .Y(read_repeated));
 AO22x1_ASAP7_75t_L \u_bank.test_mux  (.A1(wordqn), .A2(scan_mode), .B1(read_repeated), .B2(functional), .Y(read_data));
 XOR2x2_ASAP7_75t_L \u_bank.next  (.A(read_data), .B(f1qn), .Y(d0));
 AO22x1_ASAP7_75t_L \u_bank.test_mux_copy  (.A1(wordqn), .A2(scan_mode), .B1(read_repeated), .B2(functional), .Y(compared_data));
 XOR2x2_ASAP7_75t_L \u_bank.u_compare.difference  (.A(compared_data), .B(f0qn), .Y(difference));
 AND2x2_ASAP7_75t_L \u_bank.u_compare.gate  (.A(difference), .B(functional), .Y(fail_d));
 BUFx2_ASAP7_75t_L \u_bank.scan_out_0  (.A(failqn), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L \u_other.scan_out_1  (.A(h0qn), .Y(scan_out[1]));
endmodule
