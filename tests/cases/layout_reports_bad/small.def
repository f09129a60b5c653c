VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tx_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 20088 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 292 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 292 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_regs.flag_a SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_regs.flag_b SDFHx1_ASAP7_75t_SL + PLACED ( 4860 2160 ) N ;
    - u_regs.flag_c SDFHx1_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
    - u_regs.flag_d SDFHx1_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - u_regs.flag_inv INVx1_ASAP7_75t_SL + PLACED ( 7560 2430 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - grant0_valid + NET grant0_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_regs.flag_a CLK ) ( u_regs.flag_b CLK ) ( u_regs.flag_c CLK ) ( u_regs.flag_d CLK ) + USE CLOCK ;
    - axi_clk ( PIN axi_clk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_regs.flag_a SE ) ( u_regs.flag_b SE ) ( u_regs.flag_c SE ) ( u_regs.flag_d SE ) ;
    - grant0_valid ( PIN grant0_valid ) ( u_regs.flag_a D ) ;
    - flag_a_q ( u_regs.flag_a QN ) ( u_regs.flag_inv A ) ;
    - flag_b_d ( u_regs.flag_inv Y ) ( u_regs.flag_b D ) ;
    - flag_c_d ( u_regs.flag_b QN ) ( u_regs.flag_c D ) ( u_regs.flag_d D ) ;
END NETS
END DESIGN
