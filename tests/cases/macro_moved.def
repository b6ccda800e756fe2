VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN backstay_mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 422334 97470 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 7741 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 2160 95040 N DO 7741 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - lane0.replay.memory.macro fakeram7_64x256 + FIXED ( 2754 26460 ) FN ;
    - bank0.way0.memory.macro fakeram_256x64 + FIXED ( 48546 28080 ) FN ;
    - bank0.way1.memory.macro fakeram_256x64 + FIXED ( 77868 28080 ) N ;
    - lane1.replay.memory.macro fakeram7_64x256 + FIXED ( 95742 25920 ) FN ;
    - bank1.way0.memory.macro fakeram_256x64 + FIXED ( 141588 28080 ) FN ;
    - bank1.way1.memory.macro fakeram_256x64 + FIXED ( 170856 28080 ) S ;
    - walker.free_stack0.macro fakeram7_256x32 + FIXED ( 189162 28080 ) FN ;
    - walker.walk_cache0.macro fakeram7_128x64 + FIXED ( 202824 25920 ) N ;
    - walker.walk_cache1.macro fakeram7_128x64 + FIXED ( 202824 49680 ) FN ;
    - walker.free_stack1.macro fakeram7_256x32 + FIXED ( 224802 28080 ) N ;
    - bank2.way0.memory.macro fakeram_256x64 + FIXED ( 234738 28080 ) FN ;
    - bank2.way1.memory.macro fakeram_256x64 + FIXED ( 264060 28080 ) N ;
    - lane2.replay.memory.macro fakeram7_64x256 + FIXED ( 293328 25920 ) N ;
    - bank3.way0.memory.macro fakeram_256x64 + FIXED ( 327726 28080 ) FN ;
    - bank3.way1.memory.macro fakeram_256x64 + FIXED ( 357048 28080 ) N ;
    - lane3.replay.memory.macro fakeram7_64x256 + FIXED ( 386370 25920 ) N ;
    - chain0_flop SDFHx1_ASAP7_75t_L + PLACED ( 100000 10000 ) N ;
    - fabric_flop SDFHx1_ASAP7_75t_L + PLACED ( 5000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 6000 48735 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 9200 48735 ) N ;
    - bin0_valid + NET bin0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 40000 97400 ) S ;
    - axi_wr0_awvalid + NET axi_wr0_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -70 ) ( 12 70 ) + PLACED ( 40000 70 ) N ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -70 -12 ) ( 70 12 ) + PLACED ( 70 48000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -70 -12 ) ( 70 12 ) + PLACED ( 70 50000 ) E ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + PARTIAL 75 RECT ( 65266 25920 ) ( 77868 72720 ) ;
    - PLACEMENT + PARTIAL 75 RECT ( 158308 25920 ) ( 170856 72720 ) ;
    - PLACEMENT + PARTIAL 75 RECT ( 251458 25920 ) ( 264060 72720 ) ;
    - PLACEMENT + PARTIAL 75 RECT ( 344446 25920 ) ( 357048 72720 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 2160 6000 ) ( 420174 6000 )
      NEW M9 1600 + SHAPE STRIPE ( 6000 2160 ) ( 6000 95310 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2160 9200 ) ( 420174 9200 )
      NEW M9 1600 + SHAPE STRIPE ( 9200 2160 ) ( 9200 95310 ) ;
END SPECIALNETS
NETS 2 ;
    - fabric_clk ( PIN fabric_clk ) ( fabric_flop CLK ) ;
    - scan_en ( PIN scan_en ) ( chain0_flop SE ) ( fabric_flop SE ) ;
END NETS
END DESIGN
