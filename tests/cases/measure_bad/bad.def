VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bucket_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - first INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - second INVx1_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - third INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - state DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12 1080 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4320 2118 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12 1620 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8628 1080 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( state CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( first A ) + USE SIGNAL ;
    - first_out ( first Y ) ( second A ) + USE SIGNAL ;
    - second_out ( second Y ) ( third A ) + USE SIGNAL ;
    - third_out ( third Y ) ( state D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( state QN ) + USE SIGNAL ;
END NETS
END DESIGN
