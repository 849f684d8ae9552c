/* A two-pin block for the budget-view generator's cases (make check-cases) */
library (case_block) {
  time_unit : "1ps";
  cell ("case_block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("din") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
 values("4");
        }
        fall_constraint(scalar) {
 values("5");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(tmpl) {
          index_1("1,2");
 values("-10,-11",\
 "-12,-13");
        }
        fall_constraint(scalar) {
 values("-20");
        }
      }
    }
    pin("dout") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
 values("100");
        }
        rise_transition(scalar) {
 values("7");
        }
        cell_fall(scalar) {
 values("110");
        }
        fall_transition(scalar) {
 values("8");
        }
      }
    }
  }
}
