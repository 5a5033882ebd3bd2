VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lepus_lap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 304320 304320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 301890 FS DO 5560 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - lht\[0\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - lht\[1\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - lht\[2\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - lht\[3\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - lht\[4\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - lht\[5\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - lht\[6\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - lht\[7\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[0\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[1\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[2\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[3\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[4\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[5\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[6\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[7\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[8\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[9\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[10\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[11\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[12\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[13\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[14\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - apt\[15\].u_bank.u_sram.u_macro fakeram_256x64 ;
    - vb\[0\].u_bank.u_addr_sram.u_macro fakeregfile_64x64 ;
    - vb\[0\].u_bank.u_data_sram.u_macro fakeregfile_64x64 ;
    - vb\[1\].u_bank.u_addr_sram.u_macro fakeregfile_64x64 ;
    - vb\[1\].u_bank.u_data_sram.u_macro fakeregfile_64x64 ;
    - vb\[2\].u_bank.u_addr_sram.u_macro fakeregfile_64x64 ;
    - vb\[2\].u_bank.u_data_sram.u_macro fakeregfile_64x64 ;
    - vb\[3\].u_bank.u_addr_sram.u_macro fakeregfile_64x64 ;
    - vb\[3\].u_bank.u_data_sram.u_macro fakeregfile_64x64 ;
    - u_path.u_checkpoint.u_macro fakeregfile_64x64 ;
    - first$_DFF_P_ SDFHx1_ASAP7_75t_R ;
    - second$_DFF_P_ SDFHx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
