VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 810 ) ;
COMPONENTS 32 ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - spare_0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 9000 270 ) FS ;
    - spare_0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 9000 540 ) N ;
    - spare_0_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 10350 0 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 10350 270 ) FS ;
    - spare_0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 10350 540 ) N ;
    - spare_0_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 11700 0 ) N ;
    - spare_0_or2_0 OR2x2_ASAP7_75t_R + PLACED ( 11700 270 ) FS ;
    - spare_0_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 11700 540 ) N ;
    - spare_0_mux2_0 AO22x1_ASAP7_75t_R + PLACED ( 13050 0 ) N ;
    - spare_0_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 13050 270 ) FS ;
    - spare_0_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 13050 540 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 14400 0 ) N ;
    - spare_0_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 8000 540 ) FS ;
    - spare_0_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 7700 540 ) FS ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 44000 0 ) N ;
    - spare_1_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 44000 270 ) FS ;
    - spare_1_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 44000 540 ) N ;
    - spare_1_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 45350 0 ) N ;
    - spare_1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 45350 270 ) FS ;
    - spare_1_inv_1 INVx1_ASAP7_75t_R + PLACED ( 45350 540 ) N ;
    - spare_1_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 46700 0 ) N ;
    - spare_1_or2_0 OR2x2_ASAP7_75t_R + PLACED ( 46700 270 ) FS ;
    - spare_1_mux2_0 AO22x1_ASAP7_75t_R + PLACED ( 46700 540 ) N ;
    - spare_1_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 48050 0 ) N ;
    - spare_1_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 48050 270 ) FS ;
    - spare_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 48050 540 ) N ;
    - spare_1_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 43000 540 ) FS ;
    - spare_1_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 42700 540 ) FS ;
    - u_logic_0 INVx1_ASAP7_75t_R + PLACED ( 3000 270 ) FS ;
    - u_logic_1 INVx1_ASAP7_75t_R + PLACED ( 30000 270 ) FS ;
    - u_logic_2 INVx1_ASAP7_75t_R + PLACED ( 56000 270 ) FS ;
END COMPONENTS
NETS 4 ;
    - spare_0_low_0 ( spare_0_tie_0 L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_inv_0 A ) ( spare_0_and2_0 A ) ( spare_0_and2_0 B ) ( spare_0_xor2_0 A ) ( spare_0_xor2_0 B ) ( spare_0_aoi22_0 A1 ) ( spare_0_aoi22_0 A2 ) ( spare_0_aoi22_0 B1 ) ( spare_0_aoi22_0 B2 ) ( spare_0_flop_0 CLK ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SE ) ( spare_0_flop_0 SI ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tie_1 L ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_inv_1 A ) ( spare_0_or2_0 A ) ( spare_0_or2_0 B ) ( spare_0_mux2_0 A1 ) ( spare_0_mux2_0 A2 ) ( spare_0_mux2_0 B1 ) ( spare_0_mux2_0 B2 ) ( spare_0_buf_0 A ) + USE SIGNAL ;
    - spare_1_low_0 ( spare_1_tie_0 L ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_inv_0 A ) ( spare_1_and2_0 A ) ( spare_1_and2_0 B ) ( spare_1_mux2_0 A1 ) ( spare_1_mux2_0 A2 ) ( spare_1_mux2_0 B1 ) ( spare_1_mux2_0 B2 ) ( spare_1_buf_0 A ) + USE SIGNAL ;
    - spare_1_low_1 ( spare_1_tie_1 L ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) ( spare_1_inv_1 A ) ( spare_1_or2_0 A ) ( spare_1_or2_0 B ) ( spare_1_aoi22_0 A1 ) ( spare_1_aoi22_0 A2 ) ( spare_1_aoi22_0 B1 ) ( spare_1_aoi22_0 B2 ) ( spare_1_flop_0 CLK ) ( spare_1_flop_0 D ) ( spare_1_flop_0 SE ) ( spare_1_flop_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
