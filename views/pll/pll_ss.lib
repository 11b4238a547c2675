library (pll_ss) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_max_transition : 0.227;
  slew_derate_from_library : 1.000;
  slew_lower_threshold_pct_fall : 20.000;
  slew_upper_threshold_pct_fall : 80.000;
  slew_lower_threshold_pct_rise : 20.000;
  slew_upper_threshold_pct_rise : 80.000;
  input_threshold_pct_fall : 50.000;
  input_threshold_pct_rise : 50.000;
  output_threshold_pct_fall : 50.000;
  output_threshold_pct_rise : 50.000;

  lu_table_template (pll_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("1000, 1001");
    index_2 ("1000, 1001");
  }
  lu_table_template (pll_slew_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1000, 1001");
  }

  type (pll_divider) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (pll) {
    area : 900.000;
    interface_timing : true;

    pin (clk_ref) {
      direction : input;
      capacitance : 0.025;
      clock : true;
    }

    /* bypass arc only, the locked output is a clock defined at this pin */
    pin (clk_out) {
      direction : output;
      max_capacitance : 0.500;
      timing () {
        related_pin : "clk_ref";
        timing_type : combinational;
        timing_sense : positive_unate;
        cell_rise (pll_delay_template) {
          index_1 ("0.009, 0.227");
          index_2 ("0.005, 0.500");
          values ("0.218, 0.218", "0.218, 0.218");
        }
        cell_fall (pll_delay_template) {
          index_1 ("0.009, 0.227");
          index_2 ("0.005, 0.500");
          values ("0.218, 0.218", "0.218, 0.218");
        }
        rise_transition (pll_slew_template) {
          index_1 ("0.005, 0.500");
          values ("0.009, 0.227");
        }
        fall_transition (pll_slew_template) {
          index_1 ("0.005, 0.500");
          values ("0.009, 0.227");
        }
      }
    }

    pin (lock) {
      direction : output;
      max_capacitance : 0.500;
    }

    pin (bypass) {
      direction : input;
      capacitance : 0.005;
    }

    bus (divider) {
      bus_type : pll_divider;
      direction : input;
      capacitance : 0.005;
    }
  }
}
