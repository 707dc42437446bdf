# Good input of the network track measurement, written by hand: a 2 um square of the unit top
# with every network track blocked and one signal wire beside a network track
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN telesto_wau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
TRACKS X 16 DO 32 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 32 STEP 64 LAYER M7 ;
BLOCKAGES 11 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 2000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 2000 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 2000 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 2000 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 2000 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 2000 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 2000 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 2000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 2000 ) ;
    - LAYER M7 RECT ( 1728 0 ) ( 1760 2000 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 1000 ) RECT ( 1920 1000 ) ( 1952 2000 ) ;
END BLOCKAGES
NETS 1 ;
    - free_track ( PIN free_track ) + USE SIGNAL
      + ROUTED M7 ( 656 100 ) ( * 1900 )
      NEW M6 ( 656 1900 ) VIA67 ;
END NETS
END DESIGN
