/* ============================================================================
   fct_pll_tt.lib : PLL timing and power, TT corner
   ============================================================================ */

library (fct_pll_tt) {
  delay_model                   : table_lookup;
  time_unit                     : "1ps";
  voltage_unit                  : "1V";
  current_unit                  : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit            : "1pW";
  pulling_resistance_unit       : "1kohm";
  nom_process                   : 1;
  nom_temperature               : 25;
  nom_voltage                   : 0.7;
  voltage_map (VDD_PLL, 0.7);
  voltage_map (VSS_PLL, 0);
  default_cell_leakage_power    : 0;
  default_fanout_load           : 1;
  default_max_transition        : 320;
  default_output_pin_cap        : 0;
  input_threshold_pct_rise      : 50;
  input_threshold_pct_fall      : 50;
  output_threshold_pct_rise     : 50;
  output_threshold_pct_fall     : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library      : 1;

  operating_conditions (PVT_0P7V_25C) {
    process     : 1;
    temperature : 25;
    voltage     : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  type (bus8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from  : 7;
    bit_to    : 0;
    downto    : true;
  }

  type (bus4) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from  : 3;
    bit_to    : 0;
    downto    : true;
  }

  cell (fct_pll) {
    area          : 616;
    is_macro_cell : true;
    dont_touch    : true;
    dont_use      : true;

    pg_pin (VDD_PLL) {
      pg_type      : primary_power;
      voltage_name : "VDD_PLL";
    }
    pg_pin (VSS_PLL) {
      pg_type      : primary_ground;
      voltage_name : "VSS_PLL";
    }

    /* Bias, VCO and divider current hardly depends on activity, so the whole
       6.0 mW draw is given as leakage. It is the PLL's only
       power source in static IR analysis. */
    cell_leakage_power : 6000000000;
    leakage_power () {
      value         : 6000000000;
      related_pg_pin : VDD_PLL;
    }

    pin (ref_clk) {
      direction          : input;
      clock              : true;
      capacitance        : 1.20;
      max_transition     : 25;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS_PLL;
    }

    bus (fb_div) {
      bus_type           : bus8;
      direction          : input;
      capacitance        : 0.60;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS_PLL;
      timing () {
        related_pin     : "ref_clk";
        timing_type     : setup_rising;
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin     : "ref_clk";
        timing_type     : hold_rising;
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
    }

    bus (ref_div) {
      bus_type           : bus4;
      direction          : input;
      capacitance        : 0.60;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS_PLL;
      timing () {
        related_pin     : "ref_clk";
        timing_type     : setup_rising;
        rise_constraint (scalar) { values ("150"); }
        fall_constraint (scalar) { values ("150"); }
      }
      timing () {
        related_pin     : "ref_clk";
        timing_type     : hold_rising;
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
    }

    /* The SDC creates core_clk on this pin, so it carries no arc from ref_clk */
    pin (clk_out) {
      direction          : output;
      max_capacitance    : 60;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS_PLL;
    }

    /* Asynchronous, synchronized in every domain that uses it */
    pin (lock) {
      direction          : output;
      max_capacitance    : 20;
      related_power_pin  : VDD_PLL;
      related_ground_pin : VSS_PLL;
    }
  }
}
