VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -400 ) ( 140 400 )
        + PLACED ( 1000270 400 ) N ;
END PINS
END DESIGN
