VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lepus_lap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 32000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_checkpoint.u_macro fakeregfile_64x64 + FIXED ( 9720 1080 ) N + HALO 2000 2000 2000 2000 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_lane.hash_0 XOR2x1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - u_lane.select AO21x1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_lane.enable AND2x2_ASAP7_75t_R + PLACED ( 18144 1350 ) FS ;
    - u_lane.valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 1296 2160 ) N ;
    - u_lane.invert INVx1_ASAP7_75t_R + UNPLACED ;
    - FILLER_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4482 1620 ) N ;
END COMPONENTS
END DESIGN
