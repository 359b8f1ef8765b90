# Clock trees of clk_core and clk_lnk, built from the flops' clock pins and balanced through the clock gates
set input $::env(LEVEL_DIR)/6_stitch.odb
source flow/backend/load.tcl
source flow/backend/reports.tcl
read_sdc $::env(SDC)

# tree
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets

# legal placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# reports
set reports $::env(LEVEL_DIR)/reports
estimate_parasitics -placement
clock_figures $reports/7_cts_clocks.txt
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(LEVEL_DIR)/7_cts.odb
