library (sg13g2_corner) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 1.2;

  /* The ring's corner cell carries supply rails only: no signal pin, no arc. */
  cell (sg13g2_Corner) {
    area : 32400.0;
    dont_touch : true;
    dont_use : true;
  }
}
