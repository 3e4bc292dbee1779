library (tarbes_evb_fast) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("0.001, 0.1");
  }
  type ("link_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tarbes_evb") {
    area : 800;
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.02;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.4");
        }
        cell_fall(scalar) {
          values("0.4");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.7");
        }
        cell_fall(scalar) {
          values("0.7");
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(load) {
          index_1("0.001, 0.1");
          values("0.6, 1.1");
        }
        rise_transition(load) {
          index_1("0.001, 0.1");
          values("0.03, 0.6");
        }
        cell_fall(load) {
          index_1("0.001, 0.1");
          values("0.6, 1.1");
        }
        fall_transition(load) {
          index_1("0.001, 0.1");
          values("0.03, 0.6");
        }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0;
    }
    bus("link_valid") {
      bus_type : link_valid;
      direction : input;
      capacitance : 0.0;
    pin("link_valid[1]") {
      direction : input;
      capacitance : 0.004;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.1");
        }
        fall_constraint(scalar) {
          values("0.1");
        }
      }
    }
    pin("link_valid[0]") {
      direction : input;
      capacitance : 0.004;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.1");
        }
        fall_constraint(scalar) {
          values("0.1");
        }
      }
    }
    }
  }
}
