library (tcr_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  type ("smp_i") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("smp_q") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("chp_valid") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("chp_pilot") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("chp_i") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("chp_q") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("cfg_addr") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("cfg_wdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("cfg_rdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tcr") {
    area : 100.0;
    is_macro_cell : true;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.004;
    }
    pin ("cfg_clk") {
      direction : input;
      clock : true;
      capacitance : 0.004;
    }
    pin ("smp_valid") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-0.85"); }
        fall_constraint (scalar) { values ("-0.85"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.30"); }
        fall_constraint (scalar) { values ("1.30"); }
      }
    }
    bus ("smp_i") {
      bus_type : "smp_i";
      direction : input;
    pin ("smp_i[1]") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-0.85"); }
        fall_constraint (scalar) { values ("-0.85"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.30"); }
        fall_constraint (scalar) { values ("1.30"); }
      }
    }
    pin ("smp_i[0]") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-0.85"); }
        fall_constraint (scalar) { values ("-0.85"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.30"); }
        fall_constraint (scalar) { values ("1.30"); }
      }
    }
    }
    bus ("smp_q") {
      bus_type : "smp_q";
      direction : input;
    pin ("smp_q[1]") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-0.85"); }
        fall_constraint (scalar) { values ("-0.85"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.30"); }
        fall_constraint (scalar) { values ("1.30"); }
      }
    }
    pin ("smp_q[0]") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-0.85"); }
        fall_constraint (scalar) { values ("-0.85"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.30"); }
        fall_constraint (scalar) { values ("1.30"); }
      }
    }
    }
    pin ("frm_strobe") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-0.85"); }
        fall_constraint (scalar) { values ("-0.85"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("1.30"); }
        fall_constraint (scalar) { values ("1.30"); }
      }
    }
    bus ("chp_valid") {
      bus_type : "chp_valid";
      direction : output;
    pin ("chp_valid[1]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.60"); }
        cell_fall (scalar) { values ("4.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin ("chp_valid[0]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.60"); }
        cell_fall (scalar) { values ("4.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    }
    bus ("chp_pilot") {
      bus_type : "chp_pilot";
      direction : output;
    pin ("chp_pilot[1]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.60"); }
        cell_fall (scalar) { values ("4.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin ("chp_pilot[0]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.60"); }
        cell_fall (scalar) { values ("4.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    }
    bus ("chp_i") {
      bus_type : "chp_i";
      direction : output;
    pin ("chp_i[1]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.60"); }
        cell_fall (scalar) { values ("4.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin ("chp_i[0]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.60"); }
        cell_fall (scalar) { values ("4.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    }
    bus ("chp_q") {
      bus_type : "chp_q";
      direction : output;
    pin ("chp_q[1]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.60"); }
        cell_fall (scalar) { values ("4.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin ("chp_q[0]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("4.60"); }
        cell_fall (scalar) { values ("4.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    }
    pin ("cfg_req") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("6.76"); }
        fall_constraint (scalar) { values ("6.76"); }
      }
      timing () {
        related_pin : "cfg_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.40"); }
        fall_constraint (scalar) { values ("0.40"); }
      }
    }
    pin ("cfg_we") {
      direction : input;
      capacitance : 0.004;
    }
    bus ("cfg_addr") {
      bus_type : "cfg_addr";
      direction : input;
    pin ("cfg_addr[1]") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("6.76"); }
        fall_constraint (scalar) { values ("6.76"); }
      }
      timing () {
        related_pin : "cfg_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.40"); }
        fall_constraint (scalar) { values ("0.40"); }
      }
    }
    pin ("cfg_addr[0]") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("6.76"); }
        fall_constraint (scalar) { values ("6.76"); }
      }
      timing () {
        related_pin : "cfg_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.40"); }
        fall_constraint (scalar) { values ("0.40"); }
      }
    }
    }
    bus ("cfg_wdata") {
      bus_type : "cfg_wdata";
      direction : input;
    pin ("cfg_wdata[1]") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "cfg_clock";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("6.76"); }
        fall_constraint (scalar) { values ("6.76"); }
      }
      timing () {
        related_pin : "cfg_clock";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.40"); }
        fall_constraint (scalar) { values ("0.40"); }
      }
    }
    pin ("cfg_wdata[0]") {
      direction : input;
      capacitance : 0.004;
      timing () {
        related_pin : "cfg_clock";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("6.76"); }
        fall_constraint (scalar) { values ("6.76"); }
      }
      timing () {
        related_pin : "cfg_clock";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.40"); }
        fall_constraint (scalar) { values ("0.40"); }
      }
    }
    }
    pin ("cfg_ack") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "cfg_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1.60"); }
        cell_fall (scalar) { values ("1.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    bus ("cfg_rdata") {
      bus_type : "cfg_rdata";
      direction : output;
    pin ("cfg_rdata[1]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "cfg_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1.60"); }
        cell_fall (scalar) { values ("1.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    pin ("cfg_rdata[0]") {
      direction : output;
      max_capacitance : 0.3;
      timing () {
        related_pin : "cfg_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("1.60"); }
        cell_fall (scalar) { values ("1.60"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
    }
  }
}
