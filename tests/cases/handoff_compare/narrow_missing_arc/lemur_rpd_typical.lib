library (lemur_rpd_typical) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,80");
    index_2("0.193,23.04");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,80");
    index_2("0,80");
  }
  type ("hdr_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("lemur_rpd") {
    area : 261.274;
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 2.6313;
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("668.98108");
        }
      }
    }
    pin("dec_valid") {
      direction : output;
      capacitance : 0.1930;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("441.08,502.33",\
 "458.82,520.06");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("462.1,523.38",\
 "482.53,543.8");
        }
      }
    }
    pin("hdr_valid") {
      direction : input;
      capacitance : 0.8873;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("35.21,38.4",\
 "33.86,37.05");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("226.41,223.6",\
 "229.4,226.59");
        }
      }
    }
    bus("hdr_data") {
      bus_type : hdr_data;
      direction : input;
      capacitance : 0.0000;
    pin("hdr_data[1]") {
      direction : input;
      capacitance : 0.9649;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("41.02,44.1",\
 "39.67,42.75");
        }
      }
    }
    pin("hdr_data[0]") {
      direction : input;
      capacitance : 0.9651;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("40.88,43.97",\
 "39.53,42.62");
        }
      }
    }
    }
  }
}
