/* inputs_uncapped.lib : a view whose input pin lacks its capacitance */
library (smem_cluster_ss) {
  capacitive_load_unit (1,fF);
  cell (smem_cluster) {
    pin (seed_out_ready) {
      direction : input;
      capacitance : 0.62;
    }
    pin ("ahb_hwdata[0]") {
      direction : input;
    }
  }
}
