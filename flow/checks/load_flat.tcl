# libraries and netlists, linked flat under the top
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The top's SPEF names the blocks' pins, and each copy of a block reads the block's own SPEF
# under its instance name.
set spef_count 0
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  incr spef_count
}
set blocks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $::env(FLAT_BLOCK_MASTER)} {
    lappend blocks [get_full_name $cell]
  }
}
if {[llength $blocks] != $::env(FLAT_BLOCK_COUNT)} {
  puts "RESULT blocks [llength $blocks]"
  error "found [llength $blocks] instances of $::env(FLAT_BLOCK_MASTER), expected $::env(FLAT_BLOCK_COUNT)"
}
foreach block $blocks {
  read_spef -path $block $::env(FLAT_BLOCK_SPEF)
  incr spef_count
}
puts "RESULT spef_files $spef_count"

# Behind a built tree the port budgets follow the mean clock arrival, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
