VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lepus_lap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 304320 304320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 301890 FS DO 5560 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - lht\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 2160 100000 ) N ;
    - lht\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 19160 100000 ) N ;
    - lht\[2\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 36160 100000 ) N ;
    - lht\[3\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 53160 100000 ) N ;
    - lht\[4\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 70160 100000 ) N ;
    - lht\[5\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 87160 100000 ) N ;
    - lht\[6\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 104160 100000 ) N ;
    - lht\[7\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 121160 100000 ) N ;
    - apt\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 2160 150000 ) N ;
    - apt\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 19160 150000 ) N ;
    - apt\[2\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 36160 150000 ) N ;
    - apt\[3\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 53160 150000 ) N ;
    - apt\[4\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 70160 150000 ) N ;
    - apt\[5\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 87160 150000 ) N ;
    - apt\[6\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 104160 150000 ) N ;
    - apt\[7\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 121160 150000 ) N ;
    - apt\[8\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 138160 150000 ) N ;
    - apt\[9\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 155160 150000 ) N ;
    - apt\[10\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 172160 150000 ) N ;
    - apt\[11\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 189160 150000 ) N ;
    - apt\[12\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 206160 150000 ) N ;
    - apt\[13\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 223160 150000 ) N ;
    - apt\[14\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 240160 150000 ) N ;
    - apt\[15\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 257160 150000 ) N ;
    - vb\[0\].u_bank.u_addr_sram.u_macro fakeregfile_64x64 + FIXED ( 2160 200000 ) N ;
    - vb\[0\].u_bank.u_data_sram.u_macro fakeregfile_64x64 + FIXED ( 11160 200000 ) N ;
    - vb\[1\].u_bank.u_addr_sram.u_macro fakeregfile_64x64 + FIXED ( 20160 200000 ) N ;
    - vb\[1\].u_bank.u_data_sram.u_macro fakeregfile_64x64 + FIXED ( 29160 200000 ) N ;
    - vb\[2\].u_bank.u_addr_sram.u_macro fakeregfile_64x64 + FIXED ( 38160 200000 ) N ;
    - vb\[2\].u_bank.u_data_sram.u_macro fakeregfile_64x64 + FIXED ( 47160 200000 ) N ;
    - vb\[3\].u_bank.u_addr_sram.u_macro fakeregfile_64x64 + FIXED ( 56160 200000 ) N ;
    - vb\[3\].u_bank.u_data_sram.u_macro fakeregfile_64x64 + FIXED ( 65160 200000 ) N ;
    - u_path.u_checkpoint.u_macro fakeregfile_64x64 + FIXED ( 200000 200000 ) N ;
    - first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 101000 ) N ;
    - second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - alloc_valid[0] + NET alloc_valid[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 150000 0 ) N ;
    - agu_valid[0] + NET agu_valid[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M9 ( -12 0 ) ( 12 48 ) + PLACED ( 150000 304320 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 150000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 140000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 304320 140000 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 130000 ) E ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first$_DFF_P_ CLK ) ( second$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( first$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first$_DFF_P_ SE ) ( second$_DFF_P_ SE ) + USE SIGNAL ;
    - chain ( first$_DFF_P_ QN ) ( second$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
