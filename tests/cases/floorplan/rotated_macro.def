VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN perentie_psa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192294 286200 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2160 N DO 3481 BY 1 STEP 54 0 ;
ROW ROW_1044_1 asap7sc7p5t 2160 283770 FS DO 3481 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_completion.u_reassembly.g_bank\[0\].u_bank.u_ram_lo fakeram_256x128 + FIXED ( 50112 2160 ) FN ;
    - u_completion.u_reassembly.g_bank\[1\].u_bank.u_ram_lo fakeram_256x128 + FIXED ( 78860 2160 ) E ;
END COMPONENTS
END DESIGN
