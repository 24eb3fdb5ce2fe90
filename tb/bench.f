tb/crs_tb_pkg.sv
tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
tb/crs_top_tb.sv
