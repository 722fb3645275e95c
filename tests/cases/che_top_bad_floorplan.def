VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN che_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 688450 294400 ) ;
COMPONENTS 21 ;
    - g_tile\[0\].u_tile che_tile + FIXED ( 8046 24030 ) N ;
    - g_tile\[1\].u_tile che_tile + FIXED ( 91098 24030 ) N ;
    - g_tile\[2\].u_tile che_tile + FIXED ( 174150 24030 ) N ;
    - g_tile\[3\].u_tile che_tile + FIXED ( 261202 24030 ) N ;
    - g_tile\[4\].u_tile che_tile + FIXED ( 344254 24030 ) N ;
    - g_tile\[5\].u_tile che_tile + FIXED ( 427306 24030 ) S ;
    - g_tile\[6\].u_tile che_tile + FIXED ( 510358 24030 ) N ;
    - g_tile\[7\].u_tile che_tile + FIXED ( 593410 24030 ) N ;
    - g_tile\[8\].u_tile che_tile + FIXED ( 8046 107190 ) N ;
    - g_tile\[9\].u_tile che_tile + FIXED ( 91098 107190 ) N ;
    - g_tile\[10\].u_tile che_tile + FIXED ( 174150 107190 ) N ;
    - g_tile\[11\].u_tile che_tile + FIXED ( 261202 107190 ) N ;
    - g_tile\[12\].u_tile che_tile + FIXED ( 344254 107190 ) N ;
    - g_tile\[13\].u_tile che_tile + FIXED ( 427306 107190 ) N ;
    - g_tile\[14\].u_tile che_tile + FIXED ( 510358 107190 ) N ;
    - g_tile\[15\].u_tile che_tile + FIXED ( 593410 107190 ) N ;
    - u_coef_store.g_bank\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 670000 30000 ) N ;
    - u_coef_store.g_bank\[1\].u_sram.u_ram fakeram_256x64 + FIXED ( 670000 80000 ) W ;
    - u_coef_store.g_bank\[2\].u_sram.u_ram fakeram_256x64 + FIXED ( 317280 6210 ) FS ;
    - u_stat_store.u_sram.u_ram fakeram_256x128 + FIXED ( 670000 98000 ) S ;
    - in_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 90000 110000 ) N ;
END COMPONENTS
PINS 5 ;
    - ls_data[0] + NET ls_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + PLACED ( 20000 194150 ) N ;
    - est_data[40] + NET est_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + PLACED ( 20000 194150 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -16 -250 ) ( 16 250 )
        + PLACED ( 688200 103120 ) N ;
    - ls_valid + NET ls_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + PLACED ( 300000 250 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -250 ) ( 16 250 )
        + PLACED ( 250 97200 ) N ;
END PINS
BLOCKAGES 12 ;
    - PLACEMENT
      RECT ( 83052 24030 ) ( 91098 99090 ) ;
    - PLACEMENT
      RECT ( 166104 24030 ) ( 174150 99090 ) ;
    - PLACEMENT
      RECT ( 336208 24030 ) ( 344254 99090 ) ;
    - PLACEMENT
      RECT ( 419260 24030 ) ( 427306 99090 ) ;
    - PLACEMENT
      RECT ( 502312 24030 ) ( 510358 99090 ) ;
    - PLACEMENT
      RECT ( 585364 24030 ) ( 593410 99090 ) ;
    - PLACEMENT
      RECT ( 83052 107190 ) ( 91098 182250 ) ;
    - PLACEMENT
      RECT ( 166104 107190 ) ( 174150 182250 ) ;
    - PLACEMENT
      RECT ( 336208 107190 ) ( 344254 182250 ) ;
    - PLACEMENT
      RECT ( 419260 107190 ) ( 427306 182250 ) ;
    - PLACEMENT
      RECT ( 502312 107190 ) ( 510358 182250 ) ;
    - PLACEMENT
      RECT ( 585364 107190 ) ( 593410 182250 ) ;
END BLOCKAGES
NETS 1 ;
    - ls_data[0] ( PIN ls_data[0] ) ( in_data\[0\]$_DFF_P_ D )
      + ROUTED M9 ( 20000 194150 ) ( 20000 110000 ) ;
END NETS
END DESIGN
