library (model_case_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, fF);
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_voltage : 0.63;
  nom_temperature : 100.0;
  nom_process : 1.0;

  lu_table_template (check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0, 100");
    index_2 ("0, 100");
  }
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0, 100");
    index_2 ("0.5, 10");
  }

  cell (model_case) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.62;
    }
    pin (data_in) {
      direction : input;
      capacitance : 0.52;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check_template) {
          values ("49.90, 61.90", \
                 "57.90, 69.90");
        }
        fall_constraint (check_template) {
          values ("1.49, 13.49", \
                 "9.49, 21.49");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check_template) {
          values ("6.40, 18.40", \
                 "14.40, 26.40");
        }
        fall_constraint (check_template) {
          values ("25.83, 37.83", \
                 "33.83, 45.83");
        }
      }
    }
    pin (data_out) {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (delay_template) {
          values ("129.61, 148.61", \
                 "149.61, 168.61");
        }
        cell_fall (delay_template) {
          values ("131.53, 150.53", \
                 "151.53, 170.53");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay_template) {
          values ("132.64, 151.64", \
                 "152.64, 171.64");
        }
        cell_fall (delay_template) {
          values ("134.70, 153.70", \
                 "154.70, 173.70");
        }
      }
    }
  }
}
