VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcs ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - filler_0 FILLER_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - u_child_bank_0/_0100_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - u_child_bank_0/_0101_ AO21x1_ASAP7_75t_SL + PLACED ( 4000 1000 ) N ;
    - u_child_bank_0/_0102_ INVx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u_child_bank_0/_0103_ NOR2xp33_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
    - u_child_bank_0/room_q\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_SL + PLACED ( 1000 2000 ) N ;
    - u_child_bank_0/room_q\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
    - clkbuf_leaf_0_clk BUFx8_ASAP7_75t_SL + PLACED ( 5000 2000 ) N ;
    - u_child_bank_0/u_sram/u_macro fakeregfile_128x64 + FIXED ( 0 4000 ) N ;
END COMPONENTS
END DESIGN
