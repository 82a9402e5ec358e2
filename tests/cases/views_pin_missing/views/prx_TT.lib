library (prx_TT) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("prx") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.7;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("24");
        }
      }
    }
    bus("data_in") {
      bus_type : data;
      direction : input;
      pin("data_in[1]") {
        direction : input;
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("9.6");
          }
        }
      }
      pin("data_in[0]") {
        direction : input;
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("9.6");
          }
        }
      }
    }
    bus("data_out") {
      bus_type : data;
      direction : output;
      pin("data_out[1]") {
        direction : output;
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("72");
          }
        }
      }
      pin("data_out[0]") {
        direction : output;
        capacitance : 0.6;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(scalar) {
            values("72");
          }
        }
      }
    }
  }
}
