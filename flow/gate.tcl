# counts that a landing must keep at zero, on the routed database
source flow/setup.tcl
read_libraries
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set out [file join [file dirname $::env(STAGE_IN)] gate.rpt]
set report [open $out w]

# illegal placement, macros included
set illegal 0
if {[catch {check_placement -verbose} message]} {
  puts $message
  set illegal 1
}
puts $report "illegal_placement $illegal"

# supply pins on no supply net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { incr floating }
  }
}
puts $report "unconnected_supply $floating"

# signal nets with pins and no wiring
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} { puts "unrouted [$net getName]" }
  }
}
puts $report "unrouted_nets $unrouted"
close $report
puts "wrote $out"
