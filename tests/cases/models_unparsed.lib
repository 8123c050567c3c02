/* ============================================================================
   models_unparsed.lib
   Tile model cut off inside a timing group
   ============================================================================

   The file ends inside the setup arc of valid, as a model written to a full
   disk would. */

library (models_unparsed) {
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
