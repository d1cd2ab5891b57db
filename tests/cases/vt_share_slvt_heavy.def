# Deliberate test fault: four of eight standard cells are SLVT, against the limit of 28%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nvc ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 270 0 ) N ;
- decap_0 DECAPx2_ASAP7_75t_R + PLACED ( 324 0 ) N ;
- u_ram fakeram_256x128 + FIXED ( 10000 10000 ) N ;
- slow_0 INVx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
- slow_1 NAND2xp5_ASAP7_75t_R + PLACED ( 756 0 ) N ;
- slow_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- mid_0 BUFx2_ASAP7_75t_L + PLACED ( 2376 0 ) N ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
- fast_1 AO21x1_ASAP7_75t_SL + PLACED ( 2916 0 ) N ;
- fast_2
    BUFx4_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
- fast_3 NOR2xp33_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
END COMPONENTS
END DESIGN
