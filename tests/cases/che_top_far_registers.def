VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN che_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 684450 194400 ) ;
COMPONENTS 7 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 20000 300 ) N ;
    - in_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20500 540 ) FS ;
    - input2 BUFx2_ASAP7_75t_R + PLACED ( 30000 300 ) N ;
    - in_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 40500 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 20000 193860 ) N ;
    - _inv_ INVx1_ASAP7_75t_R + PLACED ( 20000 150000 ) N ;
    - est_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 150000 ) N ;
END COMPONENTS
PINS 3 ;
    - ls_data[0] + NET ls_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + PLACED ( 20000 250 ) N ;
    - ls_data[1] + NET ls_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + PLACED ( 30000 250 ) N ;
    - est_data[0] + NET est_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + PLACED ( 20000 194150 ) N ;
END PINS
NETS 7 ;
    - ls_data[0] ( PIN ls_data[0] ) ( input1 A ) ;
    - net1 ( input1 Y ) ( in_data\[0\]$_DFF_P_ D ) ;
    - ls_data[1] ( PIN ls_data[1] ) ( input2 A ) ;
    - net2 ( input2 Y ) ( in_data\[1\]$_DFF_P_ D ) ;
    - net3 ( est_data\[0\]$_DFF_P_ QN ) ( _inv_ A ) ;
    - net4 ( _inv_ Y ) ( output1 A ) ;
    - est_data[0] ( PIN est_data[0] ) ( output1 Y ) ;
END NETS
END DESIGN
