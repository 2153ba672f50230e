library (suriname_tm_tt) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.70;
  voltage_map("VDD", 0.70);
  voltage_map("VSS", 0.00);
  type ("cell_data") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("suriname_tm") {
    area : 200.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("cell_valid") {
      direction : input;
      capacitance : 0.7;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("credit_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("40");
        }
        cell_fall(scalar) {
          values("40");
        }
      }
    }
    pin("resp_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("42");
        }
        cell_fall(scalar) {
          values("42");
        }
      }
    }
    pin("slot_valid") {
      direction : input;
      capacitance : 0.7;
    }
    bus("cell_data") {
      bus_type : cell_data;
      direction : input;
      pin("cell_data[0]") {
        direction : input;
        capacitance : 0.7;
      }
    }
  }
}
