VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tabouret_bcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 38 ;
    - u_ram RM_IHPSG13_2P_256x32_c2_bm_bist ;
    - u_regs.q_reg0 sg13g2_dfrbp_1 ;
    - u_regs.q_reg1 sg13g2_dfrbp_1 ;
    - u_regs.q_reg2 sg13g2_dfrbp_1 ;
    - u_regs.q_reg3 sg13g2_dfrbp_1 ;
    - u_regs.q_reg4 sg13g2_dfrbp_1 ;
    - u_regs.q_reg5 sg13g2_dfrbp_1 ;
    - u_regs.q_reg6 sg13g2_dfrbp_1 ;
    - u_regs.q_reg7 sg13g2_dfrbp_1 ;
    - u_regs.q_reg8 sg13g2_dfrbp_1 ;
    - u_regs.q_reg9 sg13g2_dfrbp_1 ;
    - u_regs.q_reg10 sg13g2_dfrbp_1 ;
    - u_regs.q_reg11 sg13g2_dfrbp_1 ;
    - u_logic.g0 sg13g2_nand2_1 ;
    - u_logic.g1 sg13g2_nand2_1 ;
    - u_logic.g2 sg13g2_nand2_1 ;
    - u_logic.g3 sg13g2_nand2_1 ;
    - u_logic.g4 sg13g2_nand2_1 ;
    - u_logic.g5 sg13g2_nand2_1 ;
    - u_logic.g6 sg13g2_nand2_1 ;
    - u_logic.g7 sg13g2_nand2_1 ;
    - u_logic.g8 sg13g2_nand2_1 ;
    - u_logic.g9 sg13g2_nand2_1 ;
    - u_logic.g10 sg13g2_nand2_1 ;
    - u_logic.g11 sg13g2_nand2_1 ;
    - u_logic.b0 sg13g2_buf_1 ;
    - u_logic.b1 sg13g2_buf_1 ;
    - u_logic.b2 sg13g2_buf_1 ;
    - u_logic.b3 sg13g2_buf_1 ;
    - hold1 sg13g2_dlygate4sd3_1 ;
    - FILLER_0 sg13g2_fill_1 ;
    - FILLER_1 sg13g2_fill_1 ;
    - FILLER_2 sg13g2_fill_1 ;
    - FILLER_3 sg13g2_fill_1 ;
    - FILLER_4 sg13g2_fill_1 ;
    - FILLER_5 sg13g2_fill_1 ;
    - DECAP_0 sg13g2_decap_4 ;
    - DECAP_1 sg13g2_decap_4 ;
END COMPONENTS
END DESIGN
