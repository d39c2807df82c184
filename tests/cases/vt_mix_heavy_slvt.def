VERSION 5.8 ;
DESIGN vt_mix_heavy_slvt ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
- u_a INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- u_c BUFx2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- u_d INVx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
