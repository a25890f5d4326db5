VERSION 5.8 ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_d TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_e FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
