/* -----------------------------------------------------------------------------
   clk_pll_ss.lib : PLL timing view, SS corner
   ----------------------------------------------------------------------------- */
library (clk_pll_ss) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  leakage_power_unit : "1pW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;
  voltage_map (VDD_PLL, 0.63) ;
  voltage_map (VSS, 0) ;
  nom_process : 1 ;
  nom_temperature : 100 ;
  nom_voltage : 0.63 ;
  operating_conditions (PVT_0P63V_100C) {
    process : 1 ;
    temperature : 100 ;
    voltage : 0.63 ;
  }
  default_operating_conditions : PVT_0P63V_100C ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 320 ;
  default_cell_leakage_power : 0 ;
  default_fanout_load : 1 ;

  lu_table_template (load_5) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("2, 5, 10, 20, 40") ;
  }
  type (divider_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 6 ;
    bit_from : 5 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (clk_pll) {
    area : 720 ;
    dont_touch : true ;
    interface_timing : true ;
    pg_pin (VDD_PLL) {
      voltage_name : VDD_PLL ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }

    pin (ref_clk) {
      direction : input ;
      clock : true ;
      capacitance : 1.2 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS ;
    }

    bus (divider) {
      bus_type : divider_bus ;
      direction : input ;
      capacitance : 0.6 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("200") ;
        }
        fall_constraint (scalar) {
          values ("200") ;
        }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("100") ;
        }
        fall_constraint (scalar) {
          values ("100") ;
        }
      }
    }

    pin (enable) {
      direction : input ;
      capacitance : 0.6 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("200") ;
        }
        fall_constraint (scalar) {
          values ("200") ;
        }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("100") ;
        }
        fall_constraint (scalar) {
          values ("100") ;
        }
      }
    }

    pin (bypass) {
      direction : input ;
      capacitance : 0.6 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "ref_clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) {
          values ("200") ;
        }
        fall_constraint (scalar) {
          values ("200") ;
        }
      }
      timing () {
        related_pin : "ref_clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) {
          values ("100") ;
        }
        fall_constraint (scalar) {
          values ("100") ;
        }
      }
    }

    pin (clk_out) {
      direction : output ;
      max_capacitance : 40 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "ref_clk" ;
        timing_sense : positive_unate ;
        timing_type : combinational ;
        cell_rise (load_5) {
          values ("80, 80, 80, 80, 80") ;
        }
        cell_fall (load_5) {
          values ("80, 80, 80, 80, 80") ;
        }
        rise_transition (load_5) {
          values ("16, 20, 26, 38, 62") ;
        }
        fall_transition (load_5) {
          values ("16, 20, 26, 38, 62") ;
        }
      }
    }

    pin (lock) {
      direction : output ;
      max_capacitance : 20 ;
      related_power_pin : VDD_PLL ;
      related_ground_pin : VSS ;
    }
  }
}
