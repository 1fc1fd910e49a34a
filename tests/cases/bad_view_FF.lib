library (bad_view_FF) {
  cell (bad_view) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
      }
    }
    pin("a") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("300");
        }
      }
    }
  }
}
