library (lemur_rpd_fast) {
  comment : "";
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ns";
  voltage_unit : "1V";
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.08");
    index_2("0.193,23.04");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.08");
    index_2("0,0.08");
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
          values("0.66898108");
        }
      }
    }
    pin("dec_valid") {
      direction : output;
      capacitance : 0.193;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("0.44108,0.50233",\
 "0.45882,0.52006");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("0.465,0.52628",\
 "0.48253,0.5438");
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
 values("0.03521,0.0384",\
 "0.03386,0.03705");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_2) {
 values("0.22641,0.2236",\
 "0.2294,0.22659");
        }
      }
    }
    bus("hdr_data") {
      bus_type : hdr_data;
      direction : input;
      capacitance : 0;
    pin("hdr_data[1]") {
      direction : input;
      capacitance : 0.9649;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("0.04102,0.0441",\
 "0.03967,0.04275");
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
 values("0.04088,0.04397",\
 "0.03953,0.04262");
        }
      }
    }
    }
  }
}
