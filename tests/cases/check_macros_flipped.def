VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2835840 1772820 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 5876 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_errrow.u_mem.g_half\[0\].u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 241440 1542240 ) N ;
    - u_errrow.u_mem.g_half\[1\].u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 958080 1542240 ) N ;
    - u_linebuf.g_bank\[0\].u_bank.u_mem.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 7560 ) FS ;
    - u_linebuf.g_bank\[1\].u_bank.u_mem.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 359100 ) N ;
    - u_linebuf.g_bank\[2\].u_bank.u_mem.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1092480 7560 ) FS ;
    - u_linebuf.g_bank\[3\].u_bank.u_mem.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1092480 359100 ) N ;
    - u_linebuf.g_bank\[4\].u_bank.u_mem.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 551880 ) FS ;
    - u_linebuf.g_bank\[5\].u_bank.u_mem.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 7680 903420 ) S ;
    - u_linebuf.g_bank\[6\].u_bank.u_mem.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1092480 551880 ) FS ;
    - u_linebuf.g_bank\[7\].u_bank.u_mem.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1092480 903420 ) N ;
END COMPONENTS
END DESIGN
