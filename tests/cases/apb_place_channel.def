VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 34560 ) ( 646272 293760 ) ;
COMPONENTS 12 ;
    - u_bank0 lsq_bank + FIXED ( 52272 36720 ) N ;
    - u_bank1 lsq_bank + FIXED ( 194832 36720 ) N ;
    - u_bank2 lsq_bank + FIXED ( 337392 36720 ) N ;
    - u_bank3 lsq_bank + FIXED ( 479952 36720 ) N ;
    - u_bank4 lsq_bank + FIXED ( 52272 160920 ) FS ;
    - u_bank5 lsq_bank + FIXED ( 194832 160920 ) FS ;
    - u_bank6 lsq_bank + FIXED ( 337392 160920 ) FS ;
    - u_bank7 lsq_bank + FIXED ( 479952 160920 ) FS ;
    - u_csr.acknowledge$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 32022 148500 ) N ;
    - u_csr.u_violations.u_clock_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 30024 120960 ) N ;
    - u_apb.busy_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 184518 73710 ) N ;
    - _01234_ NAND2x1_ASAP7_75t_R + PLACED ( 184518 80190 ) N ;
END COMPONENTS
END DESIGN
