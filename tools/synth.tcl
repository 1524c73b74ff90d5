# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
puts "synthesis of $top into $out"

# slow-corner cells, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Store every register as written, never its complement, and keep constant and
# equal ones, so that the RTL check pairs registers by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources, with hardened blocks left as boxes
set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
link_design $top

# Keep every instantiated clock gate, also one that is always enabled.
set gates [get_cells -filter {ref_name =~ ICG*}]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# functional-mode constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Leave room for what layout loses: a late derate 5% over the constraints' own.
set_timing_derate -late 1.10

# build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_estimate -path_count 4
write_netlist $out/$top.v
