source flow/prx_1600/after_finish.tcl

# SPARE FLOPS
# The spare flops that no chain holds, which the scan check takes as its list of unused spares.
# A spare flop that an ECO splices into a chain drives a link and leaves this list.
set channel [open $results/reports/spare_flops.txt w]
set unused 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} continue
  puts $channel [$inst getName]
  incr unused
}
close $channel
puts "unused spare flops: $unused"
