VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN backstay_mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 6480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
    - lane0_skid SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
    - lane0_hit BUFx2_ASAP7_75t_L + PLACED ( 6480 2160 ) FS ;
    - lane0_decision SDFHx1_ASAP7_75t_L + PLACED ( 7560 2160 ) FS ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -70 -12 ) ( 70 12 ) + PLACED ( 70 2430 ) E ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( lane0_skid CLK ) ( lane0_decision CLK ) ;
    - skid ( lane0_skid QN ) ( lane0_hit A ) ;
    - hit ( lane0_hit Y ) ( lane0_decision D ) ;
END NETS
END DESIGN
