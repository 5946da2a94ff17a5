library (coax_frontend_fast_1p32V_m40C) {
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  voltage_map (VDD, 1.32);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.004;
  default_input_pin_cap : 0.004;
  default_output_pin_cap : 0;
  default_max_transition : 1.0;
  default_leakage_power_density : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  nom_process : 1;
  nom_temperature : -40;
  nom_voltage : 1.32;
  operating_conditions (coax_frontend_fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : coax_frontend_fast_1p32V_m40C;

  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.001, 0.0936, 0.156, 0.2592");
  }

  type (word_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 70;
    bit_from : 69;
    bit_to : 0;
    downto : true;
  }
  type (code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (link_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (coax_frontend) {
    area : 360000;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 2.64e+10;
    leakage_power () {
      value : 2.64e+10;
      related_pg_pin : VDD;
    }
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    pin (word_clk) {
      direction : output;
      clock : true;
      max_capacitance : 0.2592;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    bus (sample0) {
      bus_type : word_bus;
      direction : output;
      max_capacitance : 0.2592;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("3.5"); }
        cell_fall (scalar) { values ("3.5"); }
        rise_transition (output_load) { values ("0.0134, 0.0699, 0.1097, 0.1764"); }
        fall_transition (output_load) { values ("0.0110, 0.0573, 0.0892, 0.1426"); }
      }
    }
    bus (sample1) {
      bus_type : word_bus;
      direction : output;
      max_capacitance : 0.2592;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("3.5"); }
        cell_fall (scalar) { values ("3.5"); }
        rise_transition (output_load) { values ("0.0134, 0.0699, 0.1097, 0.1764"); }
        fall_transition (output_load) { values ("0.0110, 0.0573, 0.0892, 0.1426"); }
      }
    }
    bus (sample2) {
      bus_type : word_bus;
      direction : output;
      max_capacitance : 0.2592;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("3.5"); }
        cell_fall (scalar) { values ("3.5"); }
        rise_transition (output_load) { values ("0.0134, 0.0699, 0.1097, 0.1764"); }
        fall_transition (output_load) { values ("0.0110, 0.0573, 0.0892, 0.1426"); }
      }
    }
    bus (sample3) {
      bus_type : word_bus;
      direction : output;
      max_capacitance : 0.2592;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("3.5"); }
        cell_fall (scalar) { values ("3.5"); }
        rise_transition (output_load) { values ("0.0134, 0.0699, 0.1097, 0.1764"); }
        fall_transition (output_load) { values ("0.0110, 0.0573, 0.0892, 0.1426"); }
      }
    }
    bus (error) {
      bus_type : link_bus;
      direction : output;
      max_capacitance : 0.2592;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("3.5"); }
        cell_fall (scalar) { values ("3.5"); }
        rise_transition (output_load) { values ("0.0134, 0.0699, 0.1097, 0.1764"); }
        fall_transition (output_load) { values ("0.0110, 0.0573, 0.0892, 0.1426"); }
      }
    }

    bus (dac0) {
      bus_type : code_bus;
      direction : input;
      capacitance : 0.004;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.9"); }
        fall_constraint (scalar) { values ("3.9"); }
      }
      timing () {
        related_pin : "word_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    bus (dac1) {
      bus_type : code_bus;
      direction : input;
      capacitance : 0.004;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.9"); }
        fall_constraint (scalar) { values ("3.9"); }
      }
      timing () {
        related_pin : "word_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    bus (dac2) {
      bus_type : code_bus;
      direction : input;
      capacitance : 0.004;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.9"); }
        fall_constraint (scalar) { values ("3.9"); }
      }
      timing () {
        related_pin : "word_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    bus (dac3) {
      bus_type : code_bus;
      direction : input;
      capacitance : 0.004;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.9"); }
        fall_constraint (scalar) { values ("3.9"); }
      }
      timing () {
        related_pin : "word_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }
    bus (backchannel) {
      bus_type : link_bus;
      direction : input;
      capacitance : 0.004;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "word_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("3.9"); }
        fall_constraint (scalar) { values ("3.9"); }
      }
      timing () {
        related_pin : "word_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0.0"); }
        fall_constraint (scalar) { values ("0.0"); }
      }
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 0.004;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* analog pins: joined to their pads, no arcs */
    bus (coax) {
      bus_type : link_bus;
      direction : input;
      capacitance : 0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (avdd) {
      bus_type : link_bus;
      direction : input;
      capacitance : 0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (avss) {
      bus_type : link_bus;
      direction : input;
      capacitance : 0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
