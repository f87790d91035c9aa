# Bad case for scripts/vt_share.py: three of the eight standard cells are SLVT (37.5%), over the 28% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - u_macro fakeram7_64x256 + PLACED ( 1000 1000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _001_ NAND2x1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - _002_ INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - _003_ AO21x1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - _004_ NAND2x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - _005_ INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - _006_ BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - _007_ AND2x2_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
END COMPONENTS
END DESIGN
