# SLEW REPAIR AFTER TIMING REPAIR
# The flow repairs slew before timing at global route. On run r4 one pin on
# an unconstrained path left the stage at 412 ps by the flow's own estimate,
# so the design rules are repaired once more on the final netlist.
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -global_routing
repair_design_helper
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
log_cmd estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -max_count 20
