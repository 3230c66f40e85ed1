/* a two-bit input bus, a clock and an output, as the view writer gives them */
library (tiny_ss) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.63;
  voltage_map("VDD", 0.63);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0,20");
  }
  type ("d_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("tiny_top") {
    area : 400.000;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.5;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("50,54");
        }
        fall_constraint(template_1) {
 values("52,56");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("700.5");
        }
        fall_constraint(scalar) {
          values("700.5");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("100,110");
        }
        cell_fall(template_2) {
 values("102,112");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("120,130");
        }
        cell_fall(template_2) {
 values("122,132");
        }
      }
    }
    bus("d_in") {
      bus_type : d_in;
      direction : input;
      capacitance : 0.0000;
    pin("d_in[1]") {
      direction : input;
      capacitance : 1.2;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("10,30",\
 "20,40");
        }
        fall_constraint(template_3) {
 values("12,32",\
 "22,42");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-60,-40",\
 "-50,-30");
        }
        fall_constraint(template_3) {
 values("-58,-38",\
 "-48,-28");
        }
      }
    }
    pin("d_in[0]") {
      direction : input;
      capacitance : 1.1;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("11,31",\
 "21,41");
        }
        fall_constraint(template_3) {
 values("13,33",\
 "23,43");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-61,-41",\
 "-51,-31");
        }
        fall_constraint(template_3) {
 values("-59,-39",\
 "-49,-29");
        }
      }
    }
    }
    pin("q_out") {
      direction : output;
      capacitance : 1.0;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("200,220",\
 "240,260");
        }
        rise_transition(template_4) {
 values("10,30",\
 "10,30");
        }
        cell_fall(template_4) {
 values("202,222",\
 "242,262");
        }
        fall_transition(template_4) {
 values("10,30",\
 "10,30");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("210,230",\
 "250,270");
        }
        rise_transition(template_4) {
 values("10,30",\
 "10,30");
        }
        cell_fall(template_4) {
 values("212,232",\
 "252,272");
        }
        fall_transition(template_4) {
 values("10,30",\
 "10,30");
        }
      }
    }
  }
}
