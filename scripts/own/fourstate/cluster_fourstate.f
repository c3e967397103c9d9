// -----------------------------------------------------------------------------
// cluster_fourstate.f : file list of the cluster's four-state run
// -----------------------------------------------------------------------------
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
-f rtl/cluster.f
tb/smem_tb_pkg.sv
tb/models/clk_pll_model.sv
scripts/own/fourstate/cluster_fourstate_tb.sv
