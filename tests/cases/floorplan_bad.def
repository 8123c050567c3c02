# ============================================================================
# floorplan_bad.def
# Placed tile that breaks the floorplan and scan rules
# ============================================================================
#
# The queue macro turns its pins away from its logic, an inverter sits in its
# halo, a read-port pin lies on the north edge, the core is nearly empty and
# only one short chain, cut after two flops, is stitched.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abacot_smt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 47520 FS DO 1772 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - queue fakeregfile_64x64 + PLACED ( 10368 8640 ) N ;
    - in_halo INVx2_ASAP7_75t_R + PLACED ( 19008 20250 ) N ;
    - east_logic BUFx2_ASAP7_75t_R + PLACED ( 60048 20250 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 40014 30240 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 45036 30240 ) N ;
END COMPONENTS

PINS 3 ;
    - m_axi_araddr[0] + NET m_axi_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20016 50000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 25008 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 26016 ) N ;
END PINS

NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ;
    - read_data ( queue rdata_out[0] ) ( east_logic A ) ( in_halo A ) ;
    - write_address ( in_halo Y ) ( queue waddr_in[0] ) ;
    - m_axi_araddr[0] ( PIN m_axi_araddr[0] ) ( east_logic Y ) ;
END NETS

END DESIGN
