VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bucket_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 160000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_bank0_ram0.u_macro fakeram_256x128 + FIXED ( 2160 4320 ) N ;
END COMPONENTS
PINS 2 ;
    - pt_valid + NET pt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 159958 ) N ;
    - bk_valid + NET bk_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 80000 ) N ;
END PINS
NETS 2 ;
    - pt_valid ( PIN pt_valid ) ( u_bank0_ram0.u_macro ce_in ) + USE SIGNAL ;
    - bk_valid ( PIN bk_valid ) ( u_bank0_ram0.u_macro rd_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
