/* ============================================================================
   model_arcs_no_interface.lib
   Tile model with an output of no interface
   ============================================================================

   Output debug_out belongs to none of the tile's interfaces, so the arc
   table cannot place it. */

library (model_arcs_no_interface) {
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

  cell ("abacot_smt") {
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("m_axi_arvalid") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("450.1,474.0,553.4",\
 "460.9,485.3,564.7",\
 "480.1,504.5,583.9");
        }
      }
    }
    pin("debug_out") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("451.1,475.0,554.4",\
 "461.9,486.3,565.7",\
 "481.1,505.5,584.9");
        }
      }
    }
  }
}
