// -----------------------------------------------------------------------------
// clk_pll.sv : PLL black box for synthesis and sign-off
// -----------------------------------------------------------------------------
(* blackbox *)
module clk_pll (
  input  logic       ref_clk,
  input  logic [5:0] divider,
  input  logic       enable,
  input  logic       bypass,
  output logic       clk_out,
  output logic       lock
);
endmodule
