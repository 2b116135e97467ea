VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uic_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 500000 ) ;
COMPONENTS 4 ;
    - u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 100000 100000 ) FS ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 20160 18900 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 90240 86940 ) N ;
    - flop_c sg13g2_dfrbpq_1 + PLACED ( 30240 30240 ) N ;
END COMPONENTS
PINS 7 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 0 300000 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 0 200000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 0 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 800000 20000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 800000 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 800000 30000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -150 ) ( 400 150 ) + PLACED ( 800000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 490000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 13780 ) ( 790000 13780 )
      + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - scan_en ( PIN scan_en ) ( flop_a SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_a Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_b SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - flop_b_q ( flop_b Q ) ( flop_c D ) + USE SIGNAL ;
END NETS
END DESIGN
