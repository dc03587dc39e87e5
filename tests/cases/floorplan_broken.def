VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN huasco_sw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 FS DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_buffer_manager.u_bank0.u_macro fakeram7_256x256 + FIXED ( 10000 100000 ) N + HALO 1080 1080 1080 1080 ;
    - u_buffer_manager.u_bank1.u_macro fakeram7_256x256 + FIXED ( 60000 100000 ) N + HALO 1080 1080 1080 1080 ;
    - u_buffer_manager.u_bank2.u_macro fakeram7_256x256 + FIXED ( 110000 120000 ) FN + HALO 1080 1080 1080 1080 ;
    - u_buffer_manager.u_bank3.u_macro fakeram7_256x256 + FIXED ( 160000 100000 ) N + HALO 1080 1080 1080 1080 ;
    - u_hopid_unit.u_table.u_macro fakeram7_256x32 + FIXED ( 250000 100000 ) N + HALO 1080 1080 1080 1080 ;
    - u_buffer_manager.u_link_low.u_macro fakeregfile_128x64 + FIXED ( 10000 250000 ) FN ;
    - u_buffer_manager.u_link_high.u_macro fakeregfile_128x64 + FIXED ( 30000 250000 ) N + HALO 1080 1080 1080 1080 ;
    - u_buffer_manager.u_head_desc.u_macro fakeregfile_128x64 + FIXED ( 50000 250000 ) FN + HALO 1080 1080 1080 1080 ;
    - u_buffer_manager.u_tail_desc.u_macro fakeregfile_128x64 + FIXED ( 290000 290000 ) N + HALO 1080 1080 1080 1080 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_scan SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - u_intruder BUFx2_ASAP7_75t_R + PLACED ( 9500 100000 ) N ;
    - u_lockup DLLx1_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - lane0_in_valid + NET lane0_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 299958 150000 ) N ;
    - lane0_in_sop + NET lane0_in_sop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100000 ) N ;
    - lane1_in_sop + NET lane1_in_sop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 150000 ) N ;
    - lane1_in_eop + NET lane1_in_eop + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 200000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150000 299958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 160000 42 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -20 -42 ) ( 20 42 )
        + FIXED ( 170000 299958 ) N ;
END PINS
NETS 3 ;
    - lane0_in_sop ( PIN lane0_in_sop ) ( u_scan D ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_scan CLK ) ( u_flop CLK ) ( u_lockup CLK ) + USE SIGNAL ;
    - scan_link ( u_scan QN ) ( u_lockup D ) + USE SIGNAL ;
END NETS
END DESIGN
