/* the fast corner of top_ss.lib, its tables at three fifths */
library (tiny_ff) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  nom_voltage : 0.77;
  voltage_map("VDD", 0.77);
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
 values("30,32.4");
        }
        fall_constraint(template_1) {
 values("31.2,33.6");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("420.3");
        }
        fall_constraint(scalar) {
          values("420.3");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("60,66");
        }
        cell_fall(template_2) {
 values("61.2,67.2");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("72,78");
        }
        cell_fall(template_2) {
 values("73.2,79.2");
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
 values("6,18",\
 "12,24");
        }
        fall_constraint(template_3) {
 values("7.2,19.2",\
 "13.2,25.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-36,-24",\
 "-30,-18");
        }
        fall_constraint(template_3) {
 values("-34.8,-22.8",\
 "-28.8,-16.8");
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
 values("6.6,18.6",\
 "12.6,24.6");
        }
        fall_constraint(template_3) {
 values("7.8,19.8",\
 "13.8,25.8");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-36.6,-24.6",\
 "-30.6,-18.6");
        }
        fall_constraint(template_3) {
 values("-35.4,-23.4",\
 "-29.4,-17.4");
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
 values("120,132",\
 "144,156");
        }
        rise_transition(template_4) {
 values("6,18",\
 "6,18");
        }
        cell_fall(template_4) {
 values("121.2,133.2",\
 "145.2,157.2");
        }
        fall_transition(template_4) {
 values("6,18",\
 "6,18");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("126,138",\
 "150,162");
        }
        rise_transition(template_4) {
 values("6,18",\
 "6,18");
        }
        cell_fall(template_4) {
 values("127.2,139.2",\
 "151.2,163.2");
        }
        fall_transition(template_4) {
 values("6,18",\
 "6,18");
        }
      }
    }
  }
}
