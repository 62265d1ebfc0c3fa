# deliberate test bug: 4 of the partition's 10 logic cells are SLVT, over the 35% limit
VERSION 5.8 ;
DESIGN lsq_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130896 112320 ) ;
COMPONENTS 12 ;
    - u_a0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_a1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_a2 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_a3 INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_b0 NAND2xp5_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_b1 NAND2xp5_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - u_b2 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - u_b3 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
    - u_b4 NAND2xp5_ASAP7_75t_R + PLACED ( 4000 270 ) N ;
    - u_c0 BUFx2_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) N ;
    - u_load_tags.u_macro fakeregfile_64x64 + FIXED ( 20000 0 ) N ;
END COMPONENTS
END DESIGN
