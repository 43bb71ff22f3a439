VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
VIAS 1 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -2000 -500 ) ( 2000 500 )
        + FIXED ( 50000 39500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal2 ( -2000 -500 ) ( 2000 500 )
        + FIXED ( 80000 500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 4000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 40000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_2_4000_440_1_10_410_410 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 30000 ) ( 100000 30000 )
      NEW Metal2 4000 + SHAPE STRIPE ( 80000 0 ) ( 80000 30000 )
      NEW Metal1 0 + SHAPE STRIPE ( 80000 30000 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
