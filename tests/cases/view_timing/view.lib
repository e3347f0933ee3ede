library (probe_view) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.01,0.1");
    index_2("0.01,0.1");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01,0.1");
    index_2("0.001,0.1");
  }
  cell (probe) {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("0.10000,0.12000",\
                 "0.11000,0.13000");
        }
        fall_constraint(template_1) {
          values("0.20000,0.22000",\
                 "0.21000,0.23000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("0.30000,0.32000",\
                 "0.31000,-0.33000");
        }
        fall_constraint(template_1) {
          values("0.40000,0.42000",\
                 "0.41000,0.43000");
        }
      }
    }
    pin("reset_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : recovery_rising;
        rise_constraint(template_1) {
          values("0.50000,0.52000",\
                 "0.51000,0.53000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          values("1.00000,1.10000",\
                 "1.01000,1.11000");
        }
        cell_fall(template_2) {
          values("1.20000,1.30000",\
                 "1.21000,1.31000");
        }
      }
    }
  }
}
