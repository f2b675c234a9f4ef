source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3000 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# HOLD BEFORE THE TREE
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1

# DESIGN RULES AND AREA
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
