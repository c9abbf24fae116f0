proc swap_to_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set scan_en [[$block findBTerm scan_en] getNet]
  if {$scan_en eq "NULL"} { error "scan_en drives nothing" }

  # every clock gate takes scan_en as its test enable
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_net [[$inst findITerm SE] getNet]
    if {$test_net eq "NULL" || [$test_net getName] ne [$scan_en getName]} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
  }

  # Swap each flop for the scan flop of the same drive and threshold. SDFH has only QN,
  # like DFFHQN, so the data keeps its polarity and the chains invert. The instance keeps
  # its name, so registers still pair with the RTL.
  set swapped 0
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[$master isBlock]} continue
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
      lappend others "[$inst getName] [$master getName]"
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} { dict set pins $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
  }
  if {[llength $others]} { error "flops without a scan twin: [lrange $others 0 9]" }
  puts "swapped $swapped flops for scan flops"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# The output port leaves whatever the netlist gave it (a tie cell) for the chain's end.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  $port connect $net
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

# Order flops into one chain per band of rows: east along the lower half of the band and
# back west along the upper half, so both ends of a chain lie at its west end.
proc order_by_location {flops count} {
  set by_y [lsort -real -index 2 [lmap inst $flops { list $inst {*}[location $inst] }]]
  set total [llength $by_y]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $by_y [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $members $half end]]
    lappend bands [lmap item [concat $lower $upper] { lindex $item 0 }]
  }
  return $bands
}

# The cells from a synchronizer's first stage to its second, which is the last of them:
# buffers and the inverter that the QN output needs. The scan input behind it is no reader.
proc synchronizer_path {first} {
  set term [$first findITerm QN]
  set path {}
  while 1 {
    set loads [lmap load [[$term getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
      set load
    }]
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[llength $loads] != 1} { error "[$first getName] drives [llength $loads] pins ahead of its second stage" }
    lappend path $inst
    if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [string match SDFH* $master]} { return $path }
    if {![regexp {^(BUF|INV)} $master]} { error "[$first getName] drives [$inst getName] ahead of its second stage" }
    set term [$inst findITerm Y]
  }
}

# The first stage of a synchronizer is followed in its chain by its own second stage, so
# its output reaches one flop alone and no chain ends on it. Sign-off's crossing check
# takes any other reader as a second path out of the crossing.
proc pair_synchronizer_stages {chain} {
  set firsts [lsearch -all -inline -glob [lmap flop $chain { $flop getName }] *first_stage*]
  foreach name $firsts {
    set first [[ord::get_db_block] findInst $name]
    set second [lindex [synchronizer_path $first] end]
    set chain [lsearch -all -inline -not -exact $chain $second]
    set chain [linsert $chain [expr {[lsearch -exact $chain $first] + 1}] $second]
  }
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "chain ends on [[lindex $chain end] getName]"
  }
  return $chain
}

proc stitch_chain {chain scan_in scan_out} {
  set previous [port_net $scan_in]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $flop QN]
  }
  drive_port $scan_out $previous
}
