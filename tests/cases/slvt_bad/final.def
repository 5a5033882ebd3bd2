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
COMPONENTS 22 ;
    - u_checkpoint.u_macro fakeregfile_64x64 + FIXED ( 1080 2160 ) FN + HALO 2000 2000 2000 2000 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_lane.hash_0 XOR2x1_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - u_lane.hash_1 XOR2x1_ASAP7_75t_SL + PLACED ( 1998 1080 ) N ;
    - u_lane.select AO21x1_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - u_lane.valid_reg SDFHx1_ASAP7_75t_SL + PLACED ( 3078 1080 ) N ;
    - u_lane.enable AND2x2_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - u_lane.invert INVx1_ASAP7_75t_R + PLACED ( 1674 1350 ) FS ;
    - u_lane.drive BUFx2_ASAP7_75t_R + PLACED ( 1890 1350 ) FS ;
    - u_lane.merge NAND2x1_ASAP7_75t_L + PLACED ( 2214 1350 ) FS ;
    - u_lane.either OR2x2_ASAP7_75t_L + PLACED ( 2592 1350 ) FS ;
    - u_lane.count_reg SDFHx1_ASAP7_75t_L + PLACED ( 2970 1350 ) FS ;
    - FILLER_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 4482 1080 ) N ;
    - FILLER_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 5076 1080 ) N ;
    - FILLER_2 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 5670 1080 ) N ;
    - FILLER_3 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 6264 1080 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4374 1350 ) FS ;
    - FILLER_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4482 1350 ) FS ;
    - FILLER_6 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4590 1350 ) FS ;
    - FILLER_7 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4698 1350 ) FS ;
    - FILLER_8 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4752 1350 ) FS ;
END COMPONENTS
END DESIGN
