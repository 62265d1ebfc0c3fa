# the placement of u_b0 lacks its y coordinate
VERSION 5.8 ;
DESIGN lsq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130896 112320 ) ;
COMPONENTS 3 ;
    - u_a0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b0 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) FS ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a0 Y ) ( hold1 A ) ;
    - n2 ( hold1 Y ) ( u_b0 A ) ;
END NETS
END DESIGN
