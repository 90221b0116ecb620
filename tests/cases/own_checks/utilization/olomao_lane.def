VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olomao_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 2000 ) ;
ROW ROW_0 asap7sc7p5t 216 1350 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_first DFFHQNx1_ASAP7_75t_R + PLACED ( 216 1350 ) N ;
    - u_second DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1350 ) N ;
    - u_third INVx1_ASAP7_75t_R + PLACED ( 864 1350 ) N ;
END COMPONENTS
END DESIGN
