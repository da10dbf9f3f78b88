/* Readout macro, slow corner */

library (event_readout_slow_1p08V_125C) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  pulling_resistance_unit : "1kohm" ;
  leakage_power_unit : "1pW" ;
  capacitive_load_unit (1, pf) ;

  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 20 ;
  slew_lower_threshold_pct_fall : 20 ;
  slew_upper_threshold_pct_rise : 80 ;
  slew_upper_threshold_pct_fall : 80 ;
  slew_derate_from_library : 1 ;

  nom_process : 1 ;
  nom_voltage : 1.08 ;
  nom_temperature : 125 ;
  operating_conditions (slow_1p08V_125C) {
    process : 1 ;
    voltage : 1.08 ;
    temperature : 125 ;
  }
  default_operating_conditions : slow_1p08V_125C ;

  voltage_map (VDD_RO, 1.08) ;
  voltage_map (VSS_RO, 0) ;

  default_cell_leakage_power : 0 ;
  default_leakage_power_density : 0 ;
  default_fanout_load : 1 ;
  default_input_pin_cap : 0.002 ;
  default_inout_pin_cap : 0.002 ;
  default_output_pin_cap : 0 ;
  default_max_transition : 0.8 ;

  type (bus_40) {
    base_type : array ;
    data_type : bit ;
    bit_width : 40 ;
    bit_from : 39 ;
    bit_to : 0 ;
    downto : true ;
  }

  type (bus_640) {
    base_type : array ;
    data_type : bit ;
    bit_width : 640 ;
    bit_from : 639 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (event_readout) {
    area : 240000 ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    interface_timing : true ;

    pg_pin (VDD_RO) {
      voltage_name : VDD_RO ;
      pg_type : primary_power ;
    }
    pg_pin (VSS_RO) {
      voltage_name : VSS_RO ;
      pg_type : primary_ground ;
    }

    /* The macro draws a steady 6 mA from VDD_RO, 6.48 mW at 1.08 V, given here as leakage */
    cell_leakage_power : 6480000000 ;
    leakage_power () {
      related_pg_pin : VDD_RO ;
      value : 6480000000 ;
    }

    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.005 ;
      max_transition : 0.5 ;
      related_power_pin : VDD_RO ;
      related_ground_pin : VSS_RO ;
    }

    /* Setup and hold at the pin, with the clock's 1.1 ns of insertion inside the macro counted in */
    pin (event_ready) {
      direction : input ;
      capacitance : 0.003 ;
      max_transition : 0.8 ;
      related_power_pin : VDD_RO ;
      related_ground_pin : VSS_RO ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("1.5") ; }
        fall_constraint (scalar) { values ("1.5") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("0.4") ; }
        fall_constraint (scalar) { values ("0.4") ; }
      }
    }

    /* Clock to output 3.2 ns, the 1.1 ns of clock insertion inside the macro included; the transitions are estimates */
    pin (event_valid) {
      direction : output ;
      max_capacitance : 0.1 ;
      related_power_pin : VDD_RO ;
      related_ground_pin : VSS_RO ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("3.2") ; }
        cell_fall (scalar) { values ("3.2") ; }
        rise_transition (scalar) { values ("0.3") ; }
        fall_transition (scalar) { values ("0.3") ; }
      }
    }

    bus (event_data) {
      bus_type : bus_40 ;
      direction : output ;
      max_capacitance : 0.1 ;
      related_power_pin : VDD_RO ;
      related_ground_pin : VSS_RO ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("3.2") ; }
        cell_fall (scalar) { values ("3.2") ; }
        rise_transition (scalar) { values ("0.3") ; }
        fall_transition (scalar) { values ("0.3") ; }
      }
    }

    /* Analog column lines of the pixel array: no arcs */
    bus (pixel_column) {
      bus_type : bus_640 ;
      direction : input ;
      capacitance : 0.002 ;
      related_power_pin : VDD_RO ;
      related_ground_pin : VSS_RO ;
    }
  }
}
