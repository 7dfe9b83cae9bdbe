/* Droop sensor, slow corner */

library (droop_sensor_ss) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD_SNS, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  /* output stage taken as a BUFx4 */
  lu_table_template (droop_sensor_load) {
    variable_1 : total_output_net_capacitance;
    index_1 ("2.88, 5.76, 11.52, 23.04, 46.08");
  }

  type (droop_sensor_bus10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (droop_sensor) {
    area : 864;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* clock */
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.511;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }

    /* inputs, captured on the rising edge */
    /* The specified 150 ps setup and 40 ps hold stand at every corner. */
    bus (threshold) {
      bus_type : droop_sensor_bus10;
      direction : input;
      capacitance : 0.525;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
    }
    pin (enable) {
      direction : input;
      capacitance : 0.525;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("150");
        }
        fall_constraint (scalar) {
          values ("150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
    }

    /* outputs, launched on the rising edge */
    /* The slow view gives the specified 200 ps from clk at a 2.88 fF load. The typical and fast
       views scale it by the kit register's clock-to-output, so that hold is not flattered there. */
    bus (code) {
      bus_type : droop_sensor_bus10;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_sensor_load) {
          values ("200.0, 206.0, 216.3, 235.4, 272.7");
        }
        cell_fall (droop_sensor_load) {
          values ("200.0, 205.6, 214.6, 230.0, 258.7");
        }
        rise_transition (droop_sensor_load) {
          values ("21.1, 30.9, 50.5, 90.6, 172.3");
        }
        fall_transition (droop_sensor_load) {
          values ("20.7, 27.8, 41.6, 69.0, 125.0");
        }
      }
    }
    pin (code_valid) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_sensor_load) {
          values ("200.0, 206.0, 216.3, 235.4, 272.7");
        }
        cell_fall (droop_sensor_load) {
          values ("200.0, 205.6, 214.6, 230.0, 258.7");
        }
        rise_transition (droop_sensor_load) {
          values ("21.1, 30.9, 50.5, 90.6, 172.3");
        }
        fall_transition (droop_sensor_load) {
          values ("20.7, 27.8, 41.6, 69.0, 125.0");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_sensor_load) {
          values ("200.0, 206.0, 216.3, 235.4, 272.7");
        }
        cell_fall (droop_sensor_load) {
          values ("200.0, 205.6, 214.6, 230.0, 258.7");
        }
        rise_transition (droop_sensor_load) {
          values ("21.1, 30.9, 50.5, 90.6, 172.3");
        }
        fall_transition (droop_sensor_load) {
          values ("20.7, 27.8, 41.6, 69.0, 125.0");
        }
      }
    }
  }
}
