/* inputs_unextracted.lib : a view with every input capacitance */
library (smem_cluster_ss) {
  capacitive_load_unit (1,fF);
  cell (smem_cluster) {
    pin (seed_out_ready) {
      direction : input;
      capacitance : 0.62;
    }
    pin ("ahb_hwdata[0]") {
      capacitance : 0.71;
      direction : input;
    }
  }
}
