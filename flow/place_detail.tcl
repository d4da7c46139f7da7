# Detailed placement
source $::env(FLOW_DIR)/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out/7_place_detail.odb
