// Two registers with hold delay cells between them that outweigh a tenth of the cell area.
module dcu (clk, d, q);
  input clk;
  input d;
  output q;
  wire high;
  wire first_q;
  wire delayed;
  wire delayed_more;
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 first (.CLK(clk), .D(d), .RESET_B(high), .Q(first_q));
  sg13g2_dlygate4sd3_1 hold1 (.A(first_q), .X(delayed));
  sg13g2_dlygate4sd3_1 hold2 (.A(delayed), .X(delayed_more));
  sg13g2_dfrbpq_1 second (.CLK(clk), .D(delayed_more), .RESET_B(high), .Q(q));
endmodule
