library (power_breakdown_root) {
  capacitive_load_unit (1, pf);
  voltage_unit : "1V";
  leakage_power_unit : "1nW";
  cell (RM_IHPSG13_2P_512x32_c2_bm_bist) {
    cell_leakage_power : 300.0;
    pin (A_CLK) {
      direction : input;
      clock : "true";
      internal_power () {
        when : "!A_MEN & !A_WEN & !A_REN";
        rise_power ("scalar") { values ("0.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "!A_MEN & !A_WEN & A_REN";
        rise_power ("scalar") { values ("0.3"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "!A_MEN & A_WEN & !A_REN";
        rise_power ("scalar") { values ("0.5"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "!A_MEN & A_WEN & A_REN";
        rise_power ("scalar") { values ("1.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "A_MEN & !A_WEN & !A_REN";
        rise_power ("scalar") { values ("0.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "A_MEN & !A_WEN & A_REN";
        rise_power ("scalar") { values ("35.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "A_MEN & A_WEN & !A_REN";
        rise_power ("scalar") { values ("40.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "A_MEN & A_WEN & A_REN";
        rise_power ("scalar") { values ("45.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
    }
    pin (B_CLK) {
      direction : input;
      clock : "true";
      internal_power () {
        when : "!B_MEN & !B_WEN & !B_REN";
        rise_power ("scalar") { values ("0.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "!B_MEN & !B_WEN & B_REN";
        rise_power ("scalar") { values ("0.3"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "!B_MEN & B_WEN & !B_REN";
        rise_power ("scalar") { values ("0.5"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "!B_MEN & B_WEN & B_REN";
        rise_power ("scalar") { values ("1.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "B_MEN & !B_WEN & !B_REN";
        rise_power ("scalar") { values ("0.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "B_MEN & !B_WEN & B_REN";
        rise_power ("scalar") { values ("35.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "B_MEN & B_WEN & !B_REN";
        rise_power ("scalar") { values ("40.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
      internal_power () {
        when : "B_MEN & B_WEN & B_REN";
        rise_power ("scalar") { values ("45.0"); }
        fall_power ("scalar") { values ("0.0"); }
      }
    }
  }
}
