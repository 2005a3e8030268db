# Constraints of one mode for the hand-off

set design_input 6_final.odb
source flow/common.tcl
set mode $::env(HANDOFF_MODE)
puts "mode_sdc: $mode constraints on $flow_dir/$design_input"

# Read the final parasitics before the constraints
# The port budgets count from the register nearest the mean clock arrival, and that
# register is chosen when the constraints are read, so the routed wires must be in place.
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
set ::clock_tree_built 1
source constraints/rxl_top.$mode.sdc

# Write the constraints as the timer holds them
# write_sdc leaves out the units, so they are put back at the top.
set resolved $flow_dir/rxl_top_$mode.sdc
write_sdc -no_timestamp $resolved.body
set body [open $resolved.body]
set text [read $body]
close $body
file delete $resolved.body
set out [open $resolved w]
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $text
close $out
puts "mode_sdc: wrote $resolved"
