# gatesyn script, driven by the variables that tools.mk exports for one level
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 1]

# libraries, macros last
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# registers keep their names and polarity so that the scan swap and the equivalence check find them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module [setting SYNTH_KEEP_MODULES] {
  set_keep_hierarchy -across $module
}

set blackboxes {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}[setting SYNTH_SOURCES]
read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

# Port budgets count from the mean clock arrival at the registers. A zero latency keeps
# the estimated tree out of the port paths.
set_clock_latency 0 [all_clocks]

# a price on switching power, 1% of power against SYNTH_POWER_WEIGHT% of area, judged on the
# ports' activity of a workload where SYNTH_ACTIVITY gives it
set synth_options {}
if {[setting SYNTH_POWER_WEIGHT 0] > 0} {
  set synth_options [list -power [setting SYNTH_POWER_WEIGHT]]
  if {[setting SYNTH_ACTIVITY] ne ""} {
    read_activity -scope [setting SYNTH_ACTIVITY_SCOPE] [setting SYNTH_ACTIVITY]
  }
}
if {[setting SYNTH_EFFORT] ne ""} {
  lappend synth_options -effort [setting SYNTH_EFFORT]
}
synthesize -stages $out/stages {*}$synth_options

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
