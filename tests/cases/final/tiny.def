VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 20250 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 20520 FS DO 926 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 49410 N DO 926 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
    - launch DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - loose DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 20250 ) N ;
    - unclocked DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 20250 ) N ;
    - gated DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 20250 ) N ;
    - ring_a INVx1_ASAP7_75t_R + PLACED ( 20000 20520 ) FS ;
    - ring_b INVx1_ASAP7_75t_R + PLACED ( 21000 20520 ) FS ;
    - gate AND2x2_ASAP7_75t_R + PLACED ( 22000 20520 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 23000 20520 ) FS ;
    - sram_west fakeregfile_128x64 + PLACED ( 2000 2160 ) N ;
    - sram_east fakeregfile_128x64 + FIXED ( 6000 2160 ) FS ;
    - sram_alone fakeregfile_128x64 + FIXED ( 40000 30240 ) S ;
END COMPONENTS

PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL ;
    - w + NET w + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 13 ;
    - clk ( PIN clk ) ( launch CLK ) ( loose CLK ) ( gate A ) ;
    - a ( PIN a ) ( launch D ) ( gated D ) ;
    - b ( PIN b ) ( loose D ) ;
    - c ( PIN c ) ( gate B ) ;
    - d ( PIN d ) ( unclocked CLK ) ;
    - launched ( launch QN ) ( unclocked D ) ;
    - y ( unclocked QN ) ( PIN y ) ;
    - z ( loose QN ) ( PIN z ) ;
    - gated_clock ( gate Y ) ( gated CLK ) ;
    - gated_out ( gated QN ) ( out_buffer A ) ;
    - w ( out_buffer Y ) ( PIN w ) ;
    - ring_forward ( ring_a Y ) ( ring_b A ) ;
    - ring_back ( ring_b Y ) ( ring_a A ) ;
END NETS

END DESIGN
