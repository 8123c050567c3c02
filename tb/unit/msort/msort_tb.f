rtl/abacot_pkg.sv
rtl/clock_gate.sv
rtl/sram_runbuf.sv
model/macros/fakeregfile_128x64.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/msort_leaf.sv
rtl/msort_window.sv
rtl/msort_array.sv
rtl/msort.sv
+incdir+tb/unit/msort
tb/abacot_random_pkg.sv
tb/unit/msort/msort_tb.sv
