VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_toy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L
      + PLACED ( 3000 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 4000 0 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
