# FAILING ENDS BY CLASS
# Each failing setup end is counted once, in the class of its worst path's start and end.
# Lane stages are read from register names (gen_lane[L].u_lane.u_STAGE.*), banks from the
# macro's pins, ports from their names.
proc stage_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    if {[string match lane_* $name]} { return lane_port }
    if {[string match pkt_* $name]} { return pkt_port }
    return port
  }
  if {[regexp {u_bank_[ab]/(\w+)} $name -> macro_pin]} {
    return bank
  }
  if {[regexp {^gen_lane\[\d+\]\.u_lane\.u_(\w+)\.} $name -> stage]} {
    if {$stage eq "mem" && [string match *u_bist* $name]} { return bist }
    return $stage
  }
  if {[regexp {^gen_lane\[\d+\]\.} $name]} { return lane_top }
  return shared
}

proc class_of {start end end_pin} {
  set gate_enable [regexp {_gate\.|u_lane_gate|/ENA$|/SE$} [get_full_name $end_pin]]
  if {$start eq "lane_port"} { return "lane inputs" }
  if {$end eq "pkt_port"} { return "packet outputs" }
  if {$start eq "bank" && $end eq "rd"} { return "bank read data to RD" }
  if {$end eq "bank" && $start in {tag in}} { return "TAG to bank pins" }
  if {$start eq "ex" && $end eq "ex"} { return "EX to EX (CRC chain)" }
  if {$start in {rd pre ex wb} && $end in {pre ex}} { return "RD, PRE, EX loop" }
  if {$gate_enable} { return "clock gate enables" }
  return "others"
}

proc failing_by_class {file {limit 0.0}} {
  set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $limit]
  array set count {}
  array set worst {}
  array set example {}
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [class_of [stage_of $start_pin] [stage_of $end_pin] $end_pin]
    incr count($class)
    if {![info exists worst($class)] || $slack < $worst($class)} {
      set worst($class) $slack
      set example($class) "[get_full_name $start_pin] -> [get_full_name $end_pin]"
    }
  }
  set channel [open $file w]
  puts $channel [format "%-24s %6s %9s  %s" class ends "worst ps" "worst path"]
  set total 0
  foreach class [lsort [array names count]] {
    puts $channel [format "%-24s %6d %9.1f  %s" $class $count($class) $worst($class) $example($class)]
    incr total $count($class)
  }
  puts $channel [format "%-24s %6d" total $total]
  close $channel
}
