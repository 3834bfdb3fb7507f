# A block whose second pin lies inside the die, which the hand-off's pin table must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 10000 5000 ) N ;
    - edge_pin + NET edge_pin + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 5000 9904 ) N ;
    - inside_pin + NET inside_pin + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 6000 5000 ) N ;
END PINS
END DESIGN
