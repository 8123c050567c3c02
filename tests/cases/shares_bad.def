# ============================================================================
# shares_bad.def
# Placement of the shares_bad.v netlist
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abacot_smt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 2700 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 14 ;
    - tap_left TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - tap_right TAPCELL_ASAP7_75t_R + PLACED ( 11772 1080 ) FS ;
    - enable_logic NAND2xp5_ASAP7_75t_SL + PLACED ( 1296 1080 ) FS ;
    - clock_gate ICGx1_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - gate_buffer BUFx2_ASAP7_75t_SL + PLACED ( 3888 1080 ) FS ;
    - flop_gated SDFHx1_ASAP7_75t_L + PLACED ( 4860 1080 ) FS ;
    - flop_core SDFHx1_ASAP7_75t_L + PLACED ( 1296 1350 ) N ;
    - lockup DLLx1_ASAP7_75t_L + PLACED ( 2808 1350 ) N ;
    - cfg_inverter INVx1_ASAP7_75t_SL + PLACED ( 4104 1350 ) N ;
    - flop_cfg SDFLx1_ASAP7_75t_L + PLACED ( 4536 1350 ) N ;
    - mix AND2x2_ASAP7_75t_SL + PLACED ( 6264 1350 ) N ;
    - parity_gate XOR2xp5_ASAP7_75t_SL + PLACED ( 6912 1350 ) N ;
    - out_buffer BUFx2_ASAP7_75t_SL + PLACED ( 7776 1350 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
END COMPONENTS

END DESIGN
