/* ===========================================================================
   scan_paths_bad.lib - cells of the scan structure fixture
   =========================================================================== */

library (scan_paths_bad) {
  delay_model              : table_lookup;
  time_unit                : "1ps";
  voltage_unit             : "1V";
  current_unit             : "1mA";
  pulling_resistance_unit  : "1kohm";
  leakage_power_unit       : "1nW";
  capacitive_load_unit (1, ff);
  nom_process              : 1.0;
  nom_voltage              : 0.63;
  nom_temperature          : 100.0;

  cell (broken_scan_flop) {
    area : 0.3;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(D * !SE) + SI";
    }
    pin (CLK) {
      direction   : input;
      clock       : true;
      capacitance : 0.5;
    }
    pin (D) {
      direction   : input;
      capacitance : 0.5;
    }
    pin (SE) {
      direction   : input;
      capacitance : 0.5;
    }
    pin (SI) {
      direction   : input;
      capacitance : 0.5;
    }
    pin (QN) {
      direction : output;
      function  : "IQN";
    }
  }

  cell (scan_block) {
    area : 100.0;
    pin (clk) {
      direction   : input;
      clock       : true;
      capacitance : 1.0;
    }
    pin (scan_en) {
      direction   : input;
      capacitance : 1.0;
    }
    pin (scan_in) {
      direction   : input;
      capacitance : 1.0;
    }
    pin (scan_out) {
      direction : output;
    }
  }
}
