VERSION 5.8 ;
DESIGN platypus_pal ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - u_a NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_c NOR2xp33_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_d NOR2xp33_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_port_buffer BUFx4_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - clkbuf_leaf_0 BUFx12f_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - eco_delay1 BUFx2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - eco_delay2 HB1xp67_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - split3 BUFx2_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
END COMPONENTS
NETS 5 ;
    - clock_leaf ( clkbuf_leaf_0 Y ) ( u_flop CLK ) + USE CLOCK ;
    - data_0 ( u_a Y ) ( hold1 A ) ;
    - data_1 ( hold1 Y ) ( eco_delay1 A ) ;
    - data_2 ( eco_delay1 Y ) ( eco_delay2 A ) ;
    - data_3 ( eco_delay2 Y ) ( split3 A ) ( u_flop D ) ;
END NETS
END DESIGN
