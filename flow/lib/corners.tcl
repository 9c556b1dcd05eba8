source $env(FLOW_DIR)/lib/common.tcl

# the final layout timed at the slow and fast corners on the parasitics that sign-off extracts,
# maximum RC at the slow corner and minimum at the fast one
read_views_at_corners
read_db $results/6_final.odb
set ::clock_tree_built 1
read_constraints $env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $results/rc/${design}_slow.spef
read_spef -corner fast $results/rc/${design}_fast.spef
require_constrained
report_corners 6_final_rc
report_tree 6_final_rc_clock
