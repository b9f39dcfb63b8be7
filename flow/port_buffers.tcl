# INPUT PORT BUFFERS
# Timing repair can hang a register straight on an input port beside the port
# buffer. Each such load is moved behind a buffer of its own, so that every
# input meets a buffer or an inverter first. The clock ports are left to the
# trees.
set block [ord::get_db_block]
set clock_ports {clk pclk}
set buffered 0
global_route -start_incremental
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend loads [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name port_buffer
    incr buffered
  }
}
detailed_placement
global_route -end_incremental
utl::report "Input ports given a buffer: $buffered"
