library(RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C) {
}
