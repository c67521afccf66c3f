# Twelve logic cells, four of them SLVT (33%). Counted with the taps, fillers and decap the share would be 18%,
# so the SLVT check must leave those out and fail here.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 22 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_R + FIXED ( 0 1350 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_SL + PLACED ( 5400 270 ) FS ;
    - fill_2 FILLER_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - fill_3 DECAPx2_ASAP7_75t_SL + PLACED ( 5400 810 ) FS ;
    - u_add.sum_0 FAx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - u_add.sum_1 FAx1_ASAP7_75t_SL + PLACED ( 324 270 ) FS ;
    - u_add.carry_0 MAJx2_ASAP7_75t_SL + PLACED ( 324 540 ) N ;
    - u_add.q_reg SDFHx1_ASAP7_75t_SL + PLACED ( 324 810 ) FS ;
    - u_mux.sel_0 AO22x1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_mux.sel_1 AO22x1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - u_mux.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_mux.inv INVx1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
    - u_mux.nand NAND2xp5_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_buf.b0 BUFx4_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_buf.b1 BUFx4_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
    - u_buf.b2 BUFx2_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
END COMPONENTS
END DESIGN
