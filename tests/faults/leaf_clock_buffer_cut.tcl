read_db build/flow/final.odb
set block [ord::get_db_block]

# LEAF BUFFER
# The first tree buffer that drives flops directly loses its input, so its
# flops get no clock.
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set flops 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$term getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops > 0} {
    [$inst findITerm A] disconnect
    puts "input of [$inst getName] cut, $flops flops without a clock"
    write_db build/flow/final.odb
    exit 0
  }
}
puts "no leaf clock buffer in build/flow/final.odb"
exit 1
