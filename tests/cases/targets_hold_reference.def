VERSION 5.8 ;
DESIGN platypus_pal ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_a NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_c NOR2xp33_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_d NOR2xp33_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - u_port_buffer BUFx4_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
