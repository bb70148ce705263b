source flow/common/load.tcl
set tree_built 1
load_stage 5_2_detail_route
file delete $reports/5_3_eco_drc.rpt

repair_rounds 5_3_eco

save_stage 5_3_eco 1
