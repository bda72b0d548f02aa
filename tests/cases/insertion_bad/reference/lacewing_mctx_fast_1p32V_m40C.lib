library (lacewing_mctx_fast_1p32V_m40C) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  nom_temperature                : -40.0;
  nom_voltage                    : 1.32;
  voltage_map (VDD, 1.32);
  voltage_map (VSS, 0.0);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.09360,  0.15600");
  }
  cell ("lacewing_mctx") {
    area : 1824926.375;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.1836;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.42391");
        }
        cell_fall(scalar) {
          values("0.41422");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.08468");
        }
        cell_fall(scalar) {
          values("1.12560");
        }
      }
    }
    pin("pclk") {
      direction : input;
      clock : true;
      capacitance : 0.0282;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.22849");
        }
        cell_fall(scalar) {
          values("0.23007");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.24002");
        }
        cell_fall(scalar) {
          values("0.24074");
        }
      }
    }
    pin("iq_valid") {
      direction : output;
      capacitance : 0.0009;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.09360,  0.15600");
          values("2.30622,2.42405,2.49248");
        }
      }
    }
  }
}
