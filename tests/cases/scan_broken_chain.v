// Two scan chains, the second cut after its first flop by a tied scan input.
module dcu (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire first_q;
  wire cut_q;
  wire low;

  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_sdfrbpq_1 chain0_first (.CLK(gated_clk), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(first_q));
  sg13g2_sdfrbpq_1 chain0_last (.CLK(clk), .D(1'b0), .SCD(first_q), .SCE(scan_en), .RESET_B(rst_n), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 chain1_first (.CLK(ring_clk), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(cut_q));
  sg13g2_tielo tie (.L_LO(low));
  sg13g2_sdfrbpq_1 chain1_last (.CLK(ring_clk), .D(cut_q), .SCD(low), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(scan_out[1]));
endmodule
