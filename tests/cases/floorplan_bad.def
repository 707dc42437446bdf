# Hand-written bad input for scripts/check_floorplan.py (make check-floorplan-bad). Planted faults:
# a cell in the halo of u_sram_lo0, u_sram_hi0 with its pins to the die edge, wr_data[0] on the
# north edge, ag_data_in[0] away from ag_data[64], rq_valid[0] on M7, scan chain 1 not stitched,
# chain 2 ending on scan_out[3], chain 3 forking.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wau_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 91000 174000 ) ;
ROW ROW_0 asap7sc7p5t 18738 0 N DO 990 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1422 STEP 64 LAYER M7 ;
COMPONENTS 11 ;
    - u_sram_lo0.u_macro fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - u_sram_lo1.u_macro fakeram_256x128 + FIXED ( 0 84000 ) FN ;
    - u_sram_hi0.u_macro fakeram_256x128 + FIXED ( 74250 0 ) FN ;
    - u_sram_hi1.u_macro fakeram_256x128 + FIXED ( 74250 84000 ) N ;
    - stray BUFx2_ASAP7_75t_R + PLACED ( 17280 40000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 32000 20000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 34000 20000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 36000 20000 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 38000 20000 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 40044 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 41004 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 41100 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 41196 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 41292 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 42012 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 42108 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 42204 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 42300 42 ) N ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 45036 173958 ) S ;
    - ag_data[64] + NET ag_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -35 -12 ) ( 35 12 ) + FIXED ( 35 50028 ) N ;
    - ag_data_in[0] + NET ag_data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -35 -12 ) ( 35 12 ) + FIXED ( 90965 60012 ) N ;
    - rq_valid[0] + NET rq_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -35 -16 ) ( 35 16 ) + FIXED ( 35 70016 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( 0 -144 ) ( 91000 144 ) + FIXED ( 0 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 91000 5000 ) ;
END SPECIALNETS
NETS 9 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain0_a ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( f2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3 SI ) + USE SIGNAL ;
    - chain3_a ( f3 QN ) ( f4 SI ) ( f5 SI ) + USE SIGNAL ;
END NETS
END DESIGN
