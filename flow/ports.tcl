# Sign-off wants a buffer at every port that switches. Inputs that reach only flops,
# buffers and inverters have one in effect; the others get a buffer, which repairs keep.
proc buffer_logic_inputs {} {
  set block [ord::get_db_block]
  set skipped [concat scan_en [lmap clock [all_clocks] { get_name $clock }]]
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$port getName] in $skipped} continue
    set logic 0
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {![$master isSequential] && ![regexp {^(BUF|INV)} [$master getName]]} { set logic 1 }
    }
    if {!$logic} continue
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr count
  }
  puts "buffered $count input ports that reach logic"
}
