// -----------------------------------------------------------------------------
// scan_bad.v : netlist with broken scan chains, for the shift check
// -----------------------------------------------------------------------------
// Chain 0 shifts wrong because its second flip-flop has its scan enable tied
// low, chain 1 holds flip-flops of two clocks, and one scan flip-flop is on no
// chain.
module scan_bad (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
 input clk_a;
 input clk_b;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input data_in;
 output data_out;

 wire link0;
 wire link1;
 wire tied;
 wire spare;

 TIELOx1_ASAP7_75t_R tie (.L(tied));
 SDFHx1_ASAP7_75t_R first0 (.CLK(clk_a), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(link0));
 SDFHx1_ASAP7_75t_R second0 (.CLK(clk_a), .D(data_in), .SE(tied), .SI(link0), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R first1 (.CLK(clk_a), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(link1));
 SDFHx1_ASAP7_75t_R second1 (.CLK(clk_b), .D(data_in), .SE(scan_en), .SI(link1), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R stray (.CLK(clk_a), .D(data_in), .SE(scan_en), .SI(data_in), .QN(spare));
 INVx1_ASAP7_75t_R output_driver (.A(spare), .Y(data_out));
endmodule
