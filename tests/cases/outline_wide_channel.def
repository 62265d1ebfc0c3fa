# deliberate test bug: the channel between u_bank1 and u_bank2 is 14 um, over the 12 um limit
VERSION 5.8 ;
DESIGN lsq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 646272 293760 ) ;
COMPONENTS 9 ;
    - u_bank0 lsq_bank + FIXED ( 52272 36720 ) N ;
    - u_bank1 lsq_bank + FIXED ( 194832 36720 ) N ;
    - u_bank2 lsq_bank + FIXED ( 339728 36720 ) N ;
    - u_bank3 lsq_bank + FIXED ( 482288 36720 ) N ;
    - u_bank4 lsq_bank + FIXED ( 52272 160920 ) FS ;
    - u_bank5 lsq_bank + FIXED ( 194832 160920 ) FS ;
    - u_bank6 lsq_bank + FIXED ( 339728 160920 ) FS ;
    - u_bank7 lsq_bank + FIXED ( 482288 160920 ) FS ;
    - u_port0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
