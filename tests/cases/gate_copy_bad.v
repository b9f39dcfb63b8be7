module gate_copy_bad (clk, enable, other, data, out);
 input clk;
 input enable;
 input other;
 input data;
 output out;
 wire gated;
 wire gated_copy;
 wire enable_buffered;
 BUFx2_ASAP7_75t_L enable_buffer (.A(other), .Y(enable_buffered));
 ICGx1_ASAP7_75t_L u_gate (.ENA(enable), .GCLK(gated), .SE(1'b0), .CLK(clk));
 ICGx1_ASAP7_75t_L u_gate_copy1 (.ENA(enable_buffered), .GCLK(gated_copy), .SE(1'b0), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L flop (.CLK(gated_copy), .D(data), .QN(out));
endmodule
