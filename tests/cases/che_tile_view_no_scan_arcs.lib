/* A tile view timed with scan_en held at 0: no arcs to scan_out and no checks on scan_en. */
library (che_tile_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  cell ("che_tile") {
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 3.5;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
          values("159.68,171.41");
        }
        cell_fall(template_2) {
          values("175.89,188.27");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      capacitance : 2.8;
    }
    pin("scan_in[0]") {
      direction : input;
      capacitance : 1.9;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("8.3,10.1",\
                 "6.2,12.3");
        }
        fall_constraint(template_1) {
          values("9.0,11.2",\
                 "7.1,13.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("49.3,45.0",\
                 "52.1,47.9");
        }
        fall_constraint(template_1) {
          values("55.2,50.3",\
                 "58.0,53.1");
        }
      }
    }
    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.13;
    }
  }
}
