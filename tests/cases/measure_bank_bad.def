# Bad input of the utilization and SLVT measurements, written by hand: the bank outline with its
# four SRAMs and a handful of cells, most of them SLVT, so both figures miss their targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wau_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 71000 174000 ) ;
COMPONENTS 10 ;
    - u_sram_lo0.u_macro fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - u_sram_lo1.u_macro fakeram_256x128 + FIXED ( 0 84000 ) FN ;
    - u_sram_hi0.u_macro fakeram_256x128 + FIXED ( 54280 0 ) N ;
    - u_sram_hi1.u_macro fakeram_256x128 + FIXED ( 54280 84000 ) N ;
    - u_one INVx1_ASAP7_75t_SL + PLACED ( 30000 270 ) N ;
    - u_two BUFx2_ASAP7_75t_SL + PLACED ( 31000 270 ) N ;
    - u_three INVx1_ASAP7_75t_R + PLACED ( 32000 270 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 33000 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 18738 270 ) N ;
    - FILLER_0 DECAPx10_ASAP7_75t_L + PLACED ( 34000 270 ) N ;
END COMPONENTS
END DESIGN
