VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6372 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 78 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 2430 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - probe_data[0] + NET probe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 2388 ) N ;
    - probe_data[1] + NET probe_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2500 2388 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 1200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 1400 ) N ;
END PINS
NETS 4 ;
    - probe_data[0] ( PIN probe_data[0] ) ( u_flop_0 D ) ;
    - probe_data[1] ( PIN probe_data[1] ) ( u_flop_1 D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
