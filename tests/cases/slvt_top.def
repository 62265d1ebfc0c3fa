VERSION 5.8 ;
DESIGN lsq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1120000 300000 ) ;
COMPONENTS 15 ;
    - u_bank0 lsq_bank + FIXED ( 0 0 ) N ;
    - u_bank1 lsq_bank + FIXED ( 140000 0 ) N ;
    - u_bank2 lsq_bank + FIXED ( 280000 0 ) N ;
    - u_bank3 lsq_bank + FIXED ( 420000 0 ) N ;
    - u_bank4 lsq_bank + FIXED ( 560000 0 ) N ;
    - u_bank5 lsq_bank + FIXED ( 700000 0 ) N ;
    - u_bank6 lsq_bank + FIXED ( 840000 0 ) N ;
    - u_bank7 lsq_bank + FIXED ( 980000 0 ) N ;
    - u_t0 INVx2_ASAP7_75t_R + PLACED ( 0 120000 ) N ;
    - u_t1 INVx2_ASAP7_75t_R + PLACED ( 1000 120000 ) N ;
    - u_t2 INVx2_ASAP7_75t_R + PLACED ( 2000 120000 ) N ;
    - u_t3 INVx2_ASAP7_75t_R + PLACED ( 3000 120000 ) N ;
    - u_t4 INVx2_ASAP7_75t_R + PLACED ( 4000 120000 ) N ;
    - u_t5 INVx2_ASAP7_75t_R + PLACED ( 5000 120000 ) N ;
    - u_s0 INVx2_ASAP7_75t_SL + PLACED ( 0 121000 ) N ;
END COMPONENTS
END DESIGN
