module sie (clk_core, hclk, rst_core_n, hresetn, scan_en, scan_mode, scan_in, scan_out, in_a, out_y);
 input clk_core;
 input hclk;
 input rst_core_n;
 input hresetn;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input in_a;
 output out_y;
 wire f0qn, f1qn, f2qn, f3qn, h0qn, d0, d1, d2, d3, dh, gclk;

 SDFHx1_ASAP7_75t_L \u_case.f0  (.CLK(clk_core), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(f0qn));
 SDFHx1_ASAP7_75t_L \u_case.f1  (.CLK(clk_core), .D(d1), .SE(scan_en), .SI(f0qn), .QN(f1qn));
 ICGx1_ASAP7_75t_L \u_case.gate  (.CLK(clk_core), .ENA(f1qn), .SE(scan_en), .GCLK(gclk));
 SDFHx1_ASAP7_75t_L \u_case.f2  (.CLK(gclk), .D(d2), .SE(scan_en), .SI(f1qn), .QN(f2qn));
 SDFHx1_ASAP7_75t_L \u_case.f3  (.CLK(clk_core), .D(d3), .SE(scan_en), .SI(f2qn), .QN(f3qn));
 SDFHx1_ASAP7_75t_L \u_case.h0  (.CLK(hclk), .D(dh), .SE(scan_en), .SI(scan_in[1]), .QN(h0qn));
 XOR2x2_ASAP7_75t_L \u_case.mix  (.A(f1qn), .B(f2qn), .Y(d0));
 OA21x2_ASAP7_75t_L \u_case.twin  (.A1(f0qn), .A2(f0qn), .B(f2qn), .Y(d1));
 XNOR2x2_ASAP7_75t_L \u_case.same  (.A(f0qn), .B(f1qn), .Y(d2));
 AND2x2_ASAP7_75t_L \u_case.port_gate  (.A(in_a), .B(f1qn), .Y(d3));
 BUFx2_ASAP7_75t_L \u_case.cross  (.A(f0qn), .Y(dh));
 BUFx2_ASAP7_75t_L \u_case.out_buffer  (.A(f2qn), .Y(out_y));
 BUFx2_ASAP7_75t_L \u_case.scan_out_0  (.A(f3qn), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L \u_case.scan_out_1  (.A(h0qn), .Y(scan_out[1]));
endmodule
