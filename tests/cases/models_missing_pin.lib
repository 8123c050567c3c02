/* ============================================================================
   models_missing_pin.lib
   Tile model whose bus lacks the pin section of one bit
   ============================================================================

   Bus data is declared 4 bits wide and holds sections for bits 3, 2 and 0
   only, so the model cannot be compared port by port. */

library (models_missing_pin) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";

  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,160");
    index_2("0.5,4,23.04");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,160");
    index_2("0,40,160");
  }
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }

  cell ("abacot_smt") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("valid") {
      direction : input;
      capacitance : 0.6;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_2) {
 values("-78.0,-74.1,-53.1",\
 "-79.5,-75.6,-54.6",\
 "-83.2,-79.3,-58.3");
        }
        fall_constraint(template_2) {
 values("-114.3,-110.6,-88.0",\
 "-115.7,-112.1,-89.4",\
 "-119.4,-115.8,-93.2");
        }
      }
    }
    bus("data") {
      bus_type : data;
      direction : output;
      pin("data[3]") {
        direction : output;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
 values("450.1,474.0,553.4",\
 "460.9,485.3,564.7",\
 "480.1,504.5,583.9");
          }
        }
      }
      pin("data[2]") {
        direction : output;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
 values("451.2,475.1,554.0",\
 "461.8,486.0,565.2",\
 "481.0,505.3,584.7");
          }
        }
      }
      pin("data[0]") {
        direction : output;
        capacitance : 0.5;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
 values("449.7,473.8,552.9",\
 "460.2,484.9,564.1",\
 "479.8,504.0,583.3");
          }
        }
      }
    }
  }
}
