VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
TRACKS X 9 DO 2777 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 2222 STEP 36 LAYER M1 ;
TRACKS X 9 DO 2777 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 296 STEP 270 LAYER M2 ;
TRACKS X 9 DO 2777 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 2222 STEP 36 LAYER M3 ;
TRACKS X 45 DO 2777 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1666 STEP 48 LAYER M4 ;
TRACKS X 12 DO 2083 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1666 STEP 48 LAYER M5 ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -500 -30000 ) ( 500 30000 )
        + FIXED ( 20000 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -500 -30000 ) ( 500 30000 )
        + FIXED ( 30000 40000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 40008 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 40020 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -12 ) ( 0 12 )
        + PLACED ( 100000 50004 ) N ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -84 ) ( 12 0 )
        + PLACED ( 60012 80000 ) N ;
END PINS
END DESIGN
