VERSION 5.8 ;
DESIGN lsq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 34560 ) ( 646272 293760 ) ;
COMPONENTS 9 ;
    - u_bank0 lsq_bank + FIXED ( 52272 36720 ) N ;
    - u_bank1 lsq_bank + FIXED ( 194832 36720 ) N ;
    - u_bank2 lsq_bank + FIXED ( 337392 36720 ) N ;
    - u_bank3 lsq_bank + FIXED ( 479952 36720 ) N ;
    - u_bank4 lsq_bank + FIXED ( 52272 160920 ) FS ;
    - u_bank5 lsq_bank + FIXED ( 194832 160920 ) FS ;
    - u_bank6 lsq_bank + FIXED ( 337392 160920 ) FS ;
    - u_bank7 lsq_bank + FIXED ( 479952 160920 ) FS ;
    - u_port0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
