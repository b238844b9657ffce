VERSION 5.8 ;
DESIGN platypus_pal ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
