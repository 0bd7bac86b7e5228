library (scd_lane_case) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.80;
  cell ("scd_lane") {
    interface_timing : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.005;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("0.40");
        }
        cell_fall (scalar) {
          values ("0.40");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("0.50");
        }
        cell_fall (scalar) {
          values ("0.50");
        }
      }
    }
    pin ("rnd_valid") {
      direction : input;
      capacitance : 0.003;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.30");
        }
        fall_constraint (scalar) {
          values ("0.30");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.10");
        }
        fall_constraint (scalar) {
          values ("0.10");
        }
      }
    }
    pin ("scan_en") {
      direction : input;
      capacitance : 0.003;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.30");
        }
        fall_constraint (scalar) {
          values ("0.30");
        }
      }
    }
    pin ("rnd_ready") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("1.00");
        }
        cell_fall (scalar) {
          values ("1.00");
        }
        rise_transition (scalar) {
          values ("0.10");
        }
        fall_transition (scalar) {
          values ("0.10");
        }
      }
    }
    pin ("sts_busy") {
      direction : output;
    }
  }
}
