// ============================================================================
// bench.f
// Testbench, model and macro files after the RTL
// ============================================================================
-Imodel
-Itb
model/macros/fakeram_256x64.sv
model/macros/fakeregfile_128x64.sv
model/macros/fakeregfile_64x64.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
model/abacot_model.sv
tb/abacot_random_pkg.sv
tb/abacot_model_selftest.sv
tb/abacot_tb_pkg.sv
tb/axi_memory.sv
tb/router_link.sv
tb/protocol_checks.sv
tb/abacot_tb_if.sv
tb/abacot_bench.sv
tb/abacot_tb.sv
