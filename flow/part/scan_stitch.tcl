source flow/setup.tcl
source flow/scan.tcl
load_stage

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

# The flops nearest the scan pins begin and end the chains, so that the ports' paths stay
# short. Scan paths are timed in func mode too, and the top joins partition to partition
# across a whole partition's width.
set ends {}
foreach index {0 1 2 3 4 5 6 7} {
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    set box [[$block findBTerm $port] getBBox]
    set px [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest [lindex [lsort -real -index 0 [lmap flop $flops {
      lassign [location $flop] x y
      list [expr {hypot($x - $px, $y - $py)}] $flop
    }]] 0 1]
    dict set ends $port $nearest
    set flops [lsearch -all -inline -not -exact $flops $nearest]
  }
}

# eight chains balanced by count and ordered by location, the band nearest the pins first
set index 0
foreach band [lreverse [order_by_location $flops 8]] {
  set chain [concat [list [dict get $ends scan_in\[$index\]]] $band [list [dict get $ends scan_out\[$index\]]]]
  set chain [pair_synchronizer_stages $chain]
  stitch_chain $chain scan_in\[$index\] scan_out\[$index\]
  puts [format "chain %d: %d flops, %s to %s" $index [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}

estimate_parasitics -placement
repair_design
save_stage
