VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN viu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 0 ) ( 40000 20000 ) ( 20000 20000 ) ( 20000 40000 ) ( 0 40000 ) ;
PINS 3 ;
    - quad_valid + NET quad_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 36 12 )
        + PLACED ( 0 10008 ) N ;
    - rf0_valid + NET rf0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 36 )
        + PLACED ( 10020 0 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 0 12 )
        + PLACED ( 20000 30000 ) N ;
END PINS
NETS 3 ;
    - quad_valid ( PIN quad_valid ) + USE SIGNAL ;
    - rf0_valid ( PIN rf0_valid ) + USE SIGNAL ;
    - hsel ( PIN hsel ) + USE SIGNAL ;
END NETS
END DESIGN
