// -----------------------------------------------------------------------------
// lane_fourstate.f : file list of the lane's four-state run
// -----------------------------------------------------------------------------
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
-f rtl/lane.f
scripts/own/fourstate/lane_fourstate_tb.sv
