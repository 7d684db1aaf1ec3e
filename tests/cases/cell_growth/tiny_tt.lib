/* =============================================================================
 * tiny_tt.lib                 Made-up cells for the cell growth tests
 * ============================================================================= */
library (tiny_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "10pW";
  default_cell_leakage_power : 0;

  /* One total per cell */
  cell (BUFx2_ASAP7_75t_L) {
    area : 0.1;
    cell_leakage_power : 200;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "A"; }
  }
  cell (BUFx3_ASAP7_75t_L) {
    area : 0.15;
    cell_leakage_power : 250;
  }
  cell (BUFx12f_ASAP7_75t_L) {
    area : 0.5;
    cell_leakage_power : 1000;
  }
  cell (OR2x2_ASAP7_75t_L) {
    area : 0.1;
    cell_leakage_power : 150;
  }
  cell (NAND2x1_ASAP7_75t_L) {
    area : 0.08;
    cell_leakage_power : 120;
  }
  cell (TIELOx1_ASAP7_75t_L) {
    area : 0.05;
    cell_leakage_power : 10;
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    area : 0.3;
    cell_leakage_power : 400;
  }
  cell (SDFHx1_ASAP7_75t_L) {
    area : 0.4;
    cell_leakage_power : 500;
  }
  cell (ICGx1_ASAP7_75t_L) {
    area : 0.3;
    cell_leakage_power : 300;
  }

  /* No total: the group without a condition stands, as in the kit, and the
     area line goes without a semicolon */
  cell (BUFx4_ASAP7_75t_L) {
area : 0.2
    leakage_power () {
      value : 100;
      when : "(A * Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 500;
      when : "(!A * !Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 300;
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 0;
      related_pg_pin : VSS;
    }
  }

  /* States only: the mean over the states, each summed over its pins */
  cell (AND2x2_ASAP7_75t_L) {
    area : 0.1;
    leakage_power () {
      value : 100;
      when : "(A * B * Y)";
      related_pg_pin : VDD;
    }
    leakage_power () {
      value : 20;
      when : "(A * B * Y)";
      related_pg_pin : VSS;
    }
    leakage_power () {
      value : 280;
      when : "(!A * !Y)";
      related_pg_pin : VDD;
    }
  }
}
