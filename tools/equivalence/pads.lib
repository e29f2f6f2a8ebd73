/* Pad functions for the equivalence check

   The check reads the kit's pad cells as boxes, whose outputs are free, so a
   constant on a top input would not reach the logic behind its pad. This
   library gives each signal pad its logic function and nothing else, and the
   supply pads no pins. */

library (whitebeam_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";

  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }

  cell (sg13g2_IOPadOut30mA) {
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }

  cell (sg13g2_IOPadVdd) { }
  cell (sg13g2_IOPadVss) { }
  cell (sg13g2_IOPadIOVdd) { }
  cell (sg13g2_IOPadIOVss) { }
}
