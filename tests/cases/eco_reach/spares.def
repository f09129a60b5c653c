VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_reach ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160056 20088 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2884 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2884 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_regs.near_a SDFHx1_ASAP7_75t_L + PLACED ( 10044 2160 ) N ;
    - u_regs.near_b SDFHx1_ASAP7_75t_L + PLACED ( 30024 2160 ) N ;
    - u_regs.far SDFHx1_ASAP7_75t_L + PLACED ( 140022 2160 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_L + PLACED ( 19980 2430 ) FS ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 20520 2430 ) FS ;
    - spare_g00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 21600 2430 ) FS ;
END COMPONENTS
NETS 4 ;
    - spare_g00_lo ( spare_g00_tielo L ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 B ) ;
    - near_a_q ( u_regs.near_a QN ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_1 A ) ;
    - eco_near ( spare_g00_nand2_0 Y ) ( u_regs.near_b D ) ;
    - eco_far ( spare_g00_nand2_1 Y ) ( u_regs.far D ) ;
END NETS
END DESIGN
