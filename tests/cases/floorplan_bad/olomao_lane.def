VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olomao_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10800 ) ;
ROW ROW_0 asap7sc7p5t 216 1350 N DO 192 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 1620 FS DO 192 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 216 1890 N DO 192 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 216 2160 FS DO 192 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - rx_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - rx_second SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - core_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - u_sync.stage1\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - rx_driver BUFx2_ASAP7_75t_R ;
END COMPONENTS
PINS 9 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 384 )
        + FIXED ( 2000 192 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + FIXED ( 3000 10800 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + FIXED ( 4000 10800 ) N ;
    - copy_valid + NET copy_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -384 ) ( 12 0 )
        + FIXED ( 5000 10800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + FIXED ( 6000 10800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + FIXED ( 7000 10800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + FIXED ( 7500 10800 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + FIXED ( 8000 10800 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -384 ) ( 12 0 )
        + FIXED ( 8500 10800 ) N ;
END PINS
NETS 9 ;
    - rx_clk ( PIN rx_clk ) ( rx_first CLK ) ( rx_second CLK ) ( u_sync.stage1\[0\] CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( core_first CLK ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( rx_first D ) ( rx_second D ) + USE SIGNAL
      + ROUTED M6 ( 3000 10800 ) ( 3000 9000 ) ;
    - scan_en ( PIN scan_en ) ( rx_first SE ) ( rx_second SE ) ( core_first SE ) ( u_sync.stage1\[0\] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( rx_first SI ) + USE SIGNAL ;
    - rx_first_q ( rx_first QN ) ( core_first SI ) ( core_first D ) + USE SIGNAL ;
    - core_first_q ( core_first QN ) ( u_sync.stage1\[0\] SI ) ( u_sync.stage1\[0\] D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1\[0\] QN ) + USE SIGNAL ;
    - copy_valid ( PIN copy_valid ) ( rx_second QN ) + USE SIGNAL ;
END NETS
END DESIGN
