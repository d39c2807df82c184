/* A fast timing view written in a session that also held the slow corner: its clock-to-output is the slow one. */
library (l2_slice_fast) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.199,2.88");
  }
  cell (l2_slice) {
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.5;
    }
    pin (rsp_valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("322.0,330.0");
        }
        cell_fall(template_1) {
          values("318.0,326.0");
        }
      }
    }
  }
}
