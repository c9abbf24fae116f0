# Procedures of the designed clock trees of both levels. A tree is built from its leaves up:
# the sinks are split into groups of equal count by location, each group gets a buffer at
# its centre, and the buffers of one level are the sinks of the level above.

# Load pins of a net that are clock pins of registers or clock gates, with their places:
# {iterm x y} in microns.
proc clock_sinks {net} {
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[$term getInst] getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} continue
    lassign [$term getAvgXY] ok x y
    if {!$ok} {
      lassign [[$term getInst] getLocation] x y
    }
    lappend sinks [list $term [microns $x] [microns $y]]
  }
  return $sinks
}

# Splits items {object x y ...} into count groups of sizes in proportion, each time across
# the longer side of the group's bounding box, so that groups stay compact.
proc split_groups {items count} {
  if {$count <= 1 || [llength $items] < 2} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc centre_of {items} {
  set n [llength $items]
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / $n}] [expr {$y / $n}]
}

# insert_buffer adds a number to the name it is given, which ends in _ so that one name is
# not the start of another
proc clock_tree_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { return $inst }
  set found [lsort -dictionary [lmap item [$block getInsts] {
    if {![string match ${name}* [$item getName]]} continue
    set item
  }]]
  if {![llength $found]} { error "no instance named $name after insert_buffer" }
  lindex $found end
}

# One buffer at the given place driving the given load pins (db iterms); returns the
# buffer's input iterm.
proc buffer_at {terms x y cell name} {
  set pins [lmap term $terms { sta::db_to_sta_pin $term }]
  set held {}
  foreach term $terms {
    set inst [$term getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name ${name}_ -net_name ${name}_
  foreach inst $held { $inst setDoNotTouch 1 }
  set inst [clock_tree_instance ${name}_]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  $inst findITerm A
}

# A binary tree along a line at height y: the node at x drives two nodes at x - half / 2
# and x + half / 2, and so on for depth levels, so that every path from the top node to a
# tip has the same length. tips is a dict from a tip's index (0 to 2^depth - 1, west to
# east) to its groups of load iterms; each group gets a buffer of its own at its centre.
# Returns the node's input iterms, none where no tip below has loads; each tip buffer's
# output net is added to the global line_tree_tips, each node's to line_tree_nets.
proc build_line_tree {x half depth y tips cell name {index 0}} {
  if {$depth == 0} {
    if {![dict exists $tips $index]} { return {} }
    set inputs {}
    set part 0
    foreach group [dict get $tips $index] {
      lassign [centre_of $group] group_x group_y
      set input [buffer_at [lmap item $group { lindex $item 0 }] $group_x $y $cell ${name}_tip_${index}_$part]
      lappend ::line_tree_tips [[[$input getInst] findITerm Y] getNet]
      lappend inputs $input
      incr part
    }
    return $inputs
  }
  set loads {}
  foreach side {0 1} {
    set child_x [expr {$x + ($side ? 1 : -1) * $half / 2.0}]
    lappend loads {*}[build_line_tree $child_x [expr {$half / 2.0}] [expr {$depth - 1}] $y $tips $cell $name \
      [expr {2 * $index + $side}]]
  }
  if {![llength $loads]} { return {} }
  set input [buffer_at $loads $x $y $cell ${name}_${depth}_$index]
  lappend ::line_tree_nets [[[$input getInst] findITerm Y] getNet]
  return [list $input]
}
