VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tx_sched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 200016 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3660 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - gen_bank[0].u_bank.u_sram_a.u_ram fakeram_256x64 + FIXED ( 10000 150000 ) N ;
    - gen_bank[0].u_bank.u_sram_b.u_ram fakeram_256x64 + FIXED ( 30000 150000 ) FN ;
    - u_list.entry_q fakeram_256x64 + FIXED ( 60000 2160 ) N ;
    - u_regs.status_q DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - u_regs.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 11000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - grant0_valid + NET grant0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 199900 100000 ) N ;
    - desc_valid + NET desc_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -20 0 ) ( 20 100 ) + PLACED ( 100000 199900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M8 ( -500 0 ) ( 500 2000 ) + FIXED ( 100000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1000 + SHAPE STRIPE ( 2160 100000 ) ( 197856 100000 ) ;
END SPECIALNETS
NETS 4 ;
    - grant0_valid ( PIN grant0_valid ) ( u_regs.status_q D ) ;
    - desc_valid ( PIN desc_valid ) ( u_regs.valid_q QN ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.valid_q SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
