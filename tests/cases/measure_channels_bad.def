# Bad input of the channel measurement, written by hand: bank 3 moved 5 um east (a 14 um
# channel), bank 0 3 um north (a 13 um channel under it) and the top column fence 4 um narrower
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN telesto_wau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 465000 187000 ) ;
REGIONS 1 ;
    - u_s0_region ( 64000 10000 ) ( 133000 184000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 5 ;
    - u_query wau_query + FIXED ( 0 38000 ) N ;
    - u_bank0 wau_bank + FIXED ( 146000 13000 ) N ;
    - u_bank1 wau_bank + FIXED ( 226000 10000 ) N ;
    - u_bank2 wau_bank + FIXED ( 309000 10000 ) N ;
    - u_bank3 wau_bank + FIXED ( 394000 10000 ) N ;
END COMPONENTS
END DESIGN
