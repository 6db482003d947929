# Stream check input: a via that no LEF or DEF defines, and a macro with no layout
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lost_via ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - memory fakeram7_128x64 + PLACED ( 5000 2000 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -9 -9 ) ( 9 9 )
        + FIXED ( 0 2000 ) N ;
END PINS
NETS 2 ;
    - a ( PIN a ) ( inverter A ) + USE SIGNAL
      + ROUTED M2 ( 0 2000 ) ( 1200 2000 ) VIA12 ;
    - y ( inverter Y ) + USE SIGNAL
      + ROUTED M2 ( 1300 2000 ) ( 3000 2000 ) VIA12_LOST ;
END NETS
END DESIGN
