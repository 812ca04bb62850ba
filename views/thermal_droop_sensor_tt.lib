library (thermal_droop_sensor_tt) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  leakage_power_unit : "1uW" ;
  capacitive_load_unit (1, pf) ;
  pulling_resistance_unit : "1kohm" ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 0.70 ;
  operating_conditions (PVT_0P7V_25C) {
    process : 1 ;
    temperature : 25 ;
    voltage : 0.70 ;
    tree_type : balanced_tree ;
  }
  default_operating_conditions : PVT_0P7V_25C ;
  default_cell_leakage_power : 0 ;
  default_fanout_load : 1 ;
  default_inout_pin_cap : 0.0 ;
  default_input_pin_cap : 0.0 ;
  default_output_pin_cap : 0.0 ;
  default_max_transition : 0.227 ;
  slew_derate_from_library : 1.000 ;
  slew_lower_threshold_pct_fall : 20.000 ;
  slew_upper_threshold_pct_fall : 80.000 ;
  slew_lower_threshold_pct_rise : 20.000 ;
  slew_upper_threshold_pct_rise : 80.000 ;
  input_threshold_pct_fall : 50.000 ;
  input_threshold_pct_rise : 50.000 ;
  output_threshold_pct_fall : 50.000 ;
  output_threshold_pct_rise : 50.000 ;

  lu_table_template (sensor_delay_template) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("1000, 1001") ;
    index_2 ("1000, 1001") ;
  }
  lu_table_template (sensor_slew_template) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("1000, 1001") ;
  }
  lu_table_template (sensor_constraint_template) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 ("1000, 1001") ;
    index_2 ("1000, 1001") ;
  }

  type (sensor_mode_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 4 ;
    bit_from : 3 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (sensor_temperature_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 10 ;
    bit_from : 9 ;
    bit_to : 0 ;
    downto : true ;
  }
  type (sensor_droop_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 8 ;
    bit_from : 7 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (thermal_droop_sensor) {
    area : 168.000 ;
    interface_timing : true ;
    cell_leakage_power : 400.000 ;
    pin (clk) {
      direction : input ;
      capacitance : 0.010 ;
      clock : true ;
    }
    pin (start) {
      direction : input ;
      capacitance : 0.005 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (sensor_constraint_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.009, 0.227") ;
          values ("0.060, 0.060", "0.060, 0.060") ;
        }
        fall_constraint (sensor_constraint_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.009, 0.227") ;
          values ("0.060, 0.060", "0.060, 0.060") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (sensor_constraint_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.009, 0.227") ;
          values ("0.025, 0.025", "0.025, 0.025") ;
        }
        fall_constraint (sensor_constraint_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.009, 0.227") ;
          values ("0.025, 0.025", "0.025, 0.025") ;
        }
      }
    }
    bus (mode) {
      bus_type : sensor_mode_bus ;
      direction : input ;
      capacitance : 0.005 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (sensor_constraint_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.009, 0.227") ;
          values ("0.060, 0.060", "0.060, 0.060") ;
        }
        fall_constraint (sensor_constraint_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.009, 0.227") ;
          values ("0.060, 0.060", "0.060, 0.060") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (sensor_constraint_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.009, 0.227") ;
          values ("0.025, 0.025", "0.025, 0.025") ;
        }
        fall_constraint (sensor_constraint_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.009, 0.227") ;
          values ("0.025, 0.025", "0.025, 0.025") ;
        }
      }
    }
    bus (temperature) {
      bus_type : sensor_temperature_bus ;
      direction : output ;
      max_capacitance : 0.500 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.005, 0.500") ;
          values ("0.280, 0.280", "0.280, 0.280") ;
        }
        cell_fall (sensor_delay_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.005, 0.500") ;
          values ("0.280, 0.280", "0.280, 0.280") ;
        }
        rise_transition (sensor_slew_template) {
          index_1 ("0.005, 0.500") ;
          values ("0.009, 0.227") ;
        }
        fall_transition (sensor_slew_template) {
          index_1 ("0.005, 0.500") ;
          values ("0.009, 0.227") ;
        }
      }
    }
    bus (droop) {
      bus_type : sensor_droop_bus ;
      direction : output ;
      max_capacitance : 0.500 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.005, 0.500") ;
          values ("0.280, 0.280", "0.280, 0.280") ;
        }
        cell_fall (sensor_delay_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.005, 0.500") ;
          values ("0.280, 0.280", "0.280, 0.280") ;
        }
        rise_transition (sensor_slew_template) {
          index_1 ("0.005, 0.500") ;
          values ("0.009, 0.227") ;
        }
        fall_transition (sensor_slew_template) {
          index_1 ("0.005, 0.500") ;
          values ("0.009, 0.227") ;
        }
      }
    }
    pin (valid) {
      direction : output ;
      max_capacitance : 0.500 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        cell_rise (sensor_delay_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.005, 0.500") ;
          values ("0.280, 0.280", "0.280, 0.280") ;
        }
        cell_fall (sensor_delay_template) {
          index_1 ("0.009, 0.227") ;
          index_2 ("0.005, 0.500") ;
          values ("0.280, 0.280", "0.280, 0.280") ;
        }
        rise_transition (sensor_slew_template) {
          index_1 ("0.005, 0.500") ;
          values ("0.009, 0.227") ;
        }
        fall_transition (sensor_slew_template) {
          index_1 ("0.005, 0.500") ;
          values ("0.009, 0.227") ;
        }
      }
    }
  }
}
