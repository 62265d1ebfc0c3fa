library (lsq_top_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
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
  cell ("lsq_top") {
    area : 100.0;
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("500"); }
        cell_fall(scalar) { values("500"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("600"); }
        cell_fall(scalar) { values("600"); }
      }
    }
    pin("apb_clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("100"); }
        cell_fall(scalar) { values("100"); }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("120"); }
        cell_fall(scalar) { values("120"); }
      }
    }
    pin("ldi0_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-300"); }
        fall_constraint(scalar) { values("-300"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("400"); }
        fall_constraint(scalar) { values("400"); }
      }
    }
    pin("sti0_valid") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-250"); }
        fall_constraint(scalar) { values("-250"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("420"); }
        fall_constraint(scalar) { values("420"); }
      }
    }
    pin("rob_head") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-350"); }
        fall_constraint(scalar) { values("-350"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("410"); }
        fall_constraint(scalar) { values("410"); }
      }
    }
    pin("ldv0_valid") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("800"); }
        cell_fall(scalar) { values("800"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("700"); }
        cell_fall(scalar) { values("700"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    pin("stv0_valid") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("790"); }
        cell_fall(scalar) { values("790"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("690"); }
        cell_fall(scalar) { values("690"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    pin("fwd0_valid") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("820"); }
        cell_fall(scalar) { values("820"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("720"); }
        cell_fall(scalar) { values("720"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    pin("viol_valid") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("810"); }
        cell_fall(scalar) { values("810"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("710"); }
        cell_fall(scalar) { values("710"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
    pin("apb_psel") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "apb_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("150"); }
        fall_constraint(scalar) { values("150"); }
      }
      timing() {
        related_pin : "apb_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) { values("-20"); }
        fall_constraint(scalar) { values("-20"); }
      }
    }
    pin("apb_pready") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "apb_clk";
        timing_type : rising_edge;
        cell_rise(scalar) { values("340"); }
        cell_fall(scalar) { values("340"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
      timing() {
        related_pin : "apb_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) { values("300"); }
        cell_fall(scalar) { values("300"); }
        rise_transition(scalar) { values("20"); }
        fall_transition(scalar) { values("20"); }
      }
    }
  }
}
