# laypnr's own options and commands behind some steps of the layout flow. The flow's scripts
# call these procs, and flow/lib/common.tcl sources this file through LAYOUT_HOOKS.

# The tree builder spends skew on timing unless -max_skew bounds it, and it copies no clock gate.
proc clock_tree_options {max_skew max_slew} {
  list -max_skew $max_skew -max_slew $max_slew -no_gate_clones
}

# repair_design leaves nets under case analysis whole unless told (RSZ-9702)
proc case_port_option {} {
  return -case_ports
}

# Before detailed routing, repair_timing sizes cells of passing paths too, for area (RSZ-9969), and
# moves their neighbours; this keeps it to the cells of failing paths.
proc failing_paths_option {} {
  return -few_cells
}

# Repair on extracted parasitics, routed and extracted again after each round. Ends that meet the
# hold margin are left as they are.
proc repair_extracted_timing {rules setup_margin hold_margin drc_report} {
  set_extraction_rules_file $rules
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args "-ext_model_file $rules" -route_args "-output_drc $drc_report"
}

# the router's own checker on the routed design, which routes nothing
proc check_routing {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}
