# Good input of the channel measurement, written by hand: the partitions of the unit top at their
# floorplan positions, with the top column fenced between the query partition and bank 0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN telesto_wau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 184000 ) ;
REGIONS 1 ;
    - u_s0_region ( 64000 10000 ) ( 137000 184000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 5 ;
    - u_query wau_query + FIXED ( 0 38000 ) N ;
    - u_bank0 wau_bank + FIXED ( 146000 10000 ) N ;
    - u_bank1 wau_bank + FIXED ( 226000 10000 ) N ;
    - u_bank2 wau_bank + FIXED ( 309000 10000 ) N ;
    - u_bank3 wau_bank + FIXED ( 389000 10000 ) N ;
END COMPONENTS
END DESIGN
