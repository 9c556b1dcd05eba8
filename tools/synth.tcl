# gatesyn script, driven by tools.mk through the environment
set top $env(DESIGN)
set out $env(STAGE_DIR)

set_thread_count $env(THREADS)

# slow corner, cells first because the first file sets the units
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
set_dont_use $env(DONT_USE)

# registers keep their source names and polarity for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach box $env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$env(RTL_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SDC)

# Area is the goal beside the clock. The routed partition has met the clock with about 0.7 ns
# more than the synthesis estimate leaves, and the high effort keeps the better of two builds.
synthesize -effort high -goal area -stages $out/1_synth.stages
write_netlist $out/1_synth.v

report_cell_usage > $out/1_synth.cells.rpt
report_design_area > $out/1_synth.area.rpt
report_checks -path_count 10 > $out/1_synth.timing.rpt
