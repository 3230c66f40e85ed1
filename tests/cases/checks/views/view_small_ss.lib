/* The figures are the flat timing of view_small.v at SS with 20 ps input slew and 10 fF load.
   Early clock-to-output times stand in the groups with an sdf_cond. */
library (view_small_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  type (bits_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell (view_small) {
    area : 50;
    is_macro_cell : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.6;
    }
    pin (ready) {
      direction : output;
    }
    bus (d) {
      bus_type : bits_2;
      direction : input;
      pin (d[0]) {
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("7.71");
          }
          fall_constraint(scalar) {
            values("-0.79");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("4.36");
          }
          fall_constraint(scalar) {
            values("20.83");
          }
        }
      }
      pin (d[1]) {
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-16.33");
          }
          fall_constraint(scalar) {
            values("-26.97");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("28.39");
          }
          fall_constraint(scalar) {
            values("47.06");
          }
        }
      }
    }
    bus (q) {
      bus_type : bits_2;
      direction : output;
      pin (q[0]) {
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("145.75");
          }
          rise_transition(scalar) {
            values("30");
          }
          cell_fall(scalar) {
            values("138.46");
          }
          fall_transition(scalar) {
            values("25");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(scalar) {
            values("144.37");
          }
          rise_transition(scalar) {
            values("30");
          }
          cell_fall(scalar) {
            values("137.06");
          }
          fall_transition(scalar) {
            values("25");
          }
        }
      }
      pin (q[1]) {
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("143.81");
          }
          rise_transition(scalar) {
            values("30");
          }
          cell_fall(scalar) {
            values("140.5");
          }
          fall_transition(scalar) {
            values("25");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(scalar) {
            values("141.1");
          }
          rise_transition(scalar) {
            values("30");
          }
          cell_fall(scalar) {
            values("137.65");
          }
          fall_transition(scalar) {
            values("25");
          }
        }
      }
    }
  }
}
