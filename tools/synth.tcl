# ============================================================================
# synth.tcl : gatesyn script for both levels
# ============================================================================

set level   $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Flops without a scan twin, latches and cells that crowd M1 pin access
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $level {*}$::env(RTL_FILES)

# Replicated control copies stay apart, and each register stores the RTL's
# value so that the scan swap and the equivalence check see the same flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results            > $out_dir/reports/synth_results.txt
report_estimate           > $out_dir/reports/synth_estimate.txt
report_cell_usage -flat   > $out_dir/reports/synth_cells.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v
