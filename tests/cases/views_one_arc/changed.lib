/* Bank timing view cut down to clk, op_valid and res_valid, from the SS view
   (dir_bank_ss.lib) of the released bank, bank-signoff-3, with one hold value
   of op_valid raised by 3 ps (rise, fourth value of the first row). */
library (dir_bank_ss) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,274.119");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,274.119");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,274.119");
    index_2("0,5,10,20,40,80,160,318.741");
  }
  lu_table_template(template_27) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,274.119");
    index_2("0.5831,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_28) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5831,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_29) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,274.119");
    index_2("0.5831,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_30) {
    variable_1 : total_output_net_capacitance;
    index_1("0.5831,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  cell ("dir_bank") {
    area : 7096.633;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 22.5833;
      rise_capacitance : 22.583311;
      rise_capacitance_range (21.120733, 22.583311);
      fall_capacitance : 22.578810;
      fall_capacitance_range (21.068613, 22.578810);
      max_transition : 274.11899;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("90.26,90.41,90.42,90.45,89.79,88.36,85.82,82.07");
        }
        fall_constraint(template_1) {
 values("92.83,93.01,93.29,93.86,95.33,98.26,103.09,109.26");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1179.66211");
        }
        fall_constraint(scalar) {
          values("1179.66211");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("56.49,57.67,58.68,60.69,64.72,70.15,78.84,88.22");
        }
        cell_fall(template_2) {
 values("59.63,61.04,62.3,64.84,69.9,77.16,89.27,103.26");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("188.92,190.41,191.93,194.96,199.55,206.89,217.35,227.54");
        }
        cell_fall(template_2) {
 values("195.7,197.23,198.87,202.16,207.81,217.31,231.41,246.51");
        }
      }
    }
    pin("op_valid") {
      direction : input;
      capacitance : 2.4933;
      rise_capacitance : 2.493338;
      rise_capacitance_range (2.353653, 2.493338);
      fall_capacitance : 2.493213;
      fall_capacitance_range (2.347623, 2.493213);
      max_transition : 318.74069;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("69.1,67.31,65.53,65.11,55.53,45.39,31.13,11.78",\
 "70.67,68.88,67.1,63.68,57.1,46.96,32.7,13.35",\
 "72.26,70.47,68.69,65.27,58.69,48.55,34.29,14.94",\
 "75.44,73.65,71.87,68.45,61.87,51.73,37.47,18.12",\
 "80.27,78.47,76.7,73.27,66.69,56.55,42.29,22.95",\
 "87.98,86.18,84.41,80.98,74.4,64.26,50,30.66",\
 "98.96,97.16,95.39,91.96,85.38,75.24,60.98,41.64",\
 "109.66,107.87,106.09,102.67,96.09,85.95,71.69,52.34");
        }
        fall_constraint(template_8) {
 values("81.02,79.45,77.85,74.41,67.63,56.46,41.54,22.22",\
 "82.59,81.02,79.42,75.98,69.2,58.03,43.11,23.79",\
 "84.18,82.61,81.01,77.57,70.79,59.62,44.7,25.38",\
 "87.36,85.79,84.19,80.75,73.97,62.8,47.88,28.56",\
 "92.18,90.62,89.02,85.58,78.8,67.62,52.71,33.39",\
 "99.89,98.33,96.73,93.29,86.51,75.33,60.41,41.09",\
 "110.87,109.31,107.71,104.27,97.49,86.31,71.39,52.07",\
 "121.58,120.01,118.41,114.97,108.19,97.02,82.1,62.78");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("-17.19,-15.2,-13.24,-9.46,-2.21,8.99,24.73,46.11",\
 "-18.61,-16.62,-14.66,-10.88,-3.63,7.57,23.31,44.69",\
 "-20.05,-18.06,-16.1,-12.33,-5.08,6.13,21.87,43.25",\
 "-22.93,-20.95,-18.99,-15.21,-7.96,3.24,18.98,40.36",\
 "-27.4,-25.41,-23.45,-19.68,-12.42,-1.22,14.52,35.9",\
 "-34.44,-32.45,-30.49,-26.72,-19.47,-8.26,7.48,28.86",\
 "-44.42,-42.44,-40.47,-36.7,-29.45,-18.25,-2.51,18.88",\
 "-54.1,-52.11,-50.15,-46.37,-39.12,-27.92,-12.18,9.2");
        }
        fall_constraint(template_8) {
 values("-17.3,-15.57,-13.8,-10,-2.52,9.84,26.36,47.74",\
 "-18.72,-16.99,-15.22,-11.42,-3.94,8.42,24.94,46.32",\
 "-20.16,-18.43,-16.66,-12.86,-5.38,6.98,23.49,44.87",\
 "-23.04,-21.31,-19.54,-15.74,-8.27,4.09,20.61,41.99",\
 "-27.51,-25.78,-24.01,-20.21,-12.73,-0.37,16.15,37.53",\
 "-34.55,-32.82,-31.05,-27.25,-19.77,-7.41,9.1,30.48",\
 "-44.53,-42.8,-41.03,-37.23,-29.76,-17.4,-0.88,20.5",\
 "-54.21,-52.48,-50.71,-46.91,-39.43,-27.07,-10.55,10.83");
        }
      }
    }
    pin("res_valid") {
      direction : output;
      capacitance : 0.5831;
      rise_capacitance : 0.583139;
      rise_capacitance_range (0.583139, 0.583139);
      fall_capacitance : 0.583139;
      fall_capacitance_range (0.583139, 0.583139);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_27) {
 values("251.1,259.7,288.57,401.34,551.46",\
 "257.15,265.75,294.62,407.39,557.51",\
 "261.85,270.45,299.32,412.09,562.21",\
 "269.26,277.86,306.73,419.51,569.62",\
 "279.77,288.37,317.24,430.01,580.13",\
 "289.95,298.55,327.42,440.2,590.31");
        }
        rise_transition(template_28) {
 values("10.79,16.71,26.98,48.23,91.53,179.02,354.43,705.53");
        }
        cell_fall(template_29) {
 values("252.27,259.83,267.89,282.67,368.23,481.84",\
 "258.32,265.88,273.94,288.72,374.28,487.89",\
 "263.02,270.58,278.64,293.42,378.98,492.59",\
 "270.43,277.99,286.06,300.83,386.39,500",\
 "280.94,288.5,296.56,311.34,396.9,510.51",\
 "291.12,298.68,306.75,321.52,407.08,520.69");
        }
        fall_transition(template_30) {
 values("10.61,14.84,37.28,68.08,130.96,257.65,511.94");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_27) {
 values("266.76,275.35,304.23,417.02,567.12",\
 "272.8,281.39,310.26,423.05,573.16",\
 "277.4,285.99,314.86,427.65,577.76",\
 "284.74,293.33,322.2,434.99,585.1",\
 "295.2,303.78,332.66,445.45,595.55",\
 "305.39,313.98,342.85,455.64,605.75");
        }
        rise_transition(template_28) {
 values("10.82,16.73,27,48.24,91.55,179.02,354.43,705.54");
        }
        cell_fall(template_29) {
 values("267.49,275.05,283.11,297.89,383.46,497.07",\
 "273.52,281.09,289.15,303.93,389.5,503.11",\
 "278.12,285.69,293.75,308.53,394.1,507.7",\
 "285.46,293.03,301.09,315.87,401.44,515.05",\
 "295.92,303.49,311.55,326.33,411.9,525.5",\
 "306.11,313.68,321.74,336.52,422.09,535.7");
        }
        fall_transition(template_30) {
 values("10.68,14.9,37.34,68.14,131.02,257.71,512");
        }
      }
    }
  }
}
