VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 2214 1080 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R
      + PLACED ( 2376 1080 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2592 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 4104 1080 ) N ;
END COMPONENTS
END DESIGN
