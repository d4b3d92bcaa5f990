# Scan insertion by odb. scan_replace is not used on ASAP7, where it fails, and
# the kit's scan flops (SDFH) have only QN, like the plain DFFHQN they replace.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_cells_placed {} {
  foreach inst [scan_flops] {
    if {[$inst isPlaced]} {
      return 1
    }
  }
  return 0
}

# whether port_name lies in the fan-in of the flop's asynchronous clear,
# through combinational cells
proc scan_clear_reaches {inst port_name} {
  set clear [$inst findITerm RESETN]
  if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
    return 0
  }
  set nets [list [$clear getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

# Swap every DFFHQN for the SDFH of the same drive, scan enable on enable_port.
# With hold_port, a flop whose asynchronous clear depends on that port is left
# out, because no ASAP7 scan flop has an asynchronous clear.
proc scan_swap {enable_port {hold_port ""}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set left_out {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} scan_name]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        if {$hold_port ne "" && [scan_clear_reaches $inst $hold_port]} {
          lappend left_out [$inst getName]
          continue
        }
        error "scan_swap: [$inst getName] ($master_name) has no scan twin"
      }
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no master $scan_name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped for scan flops"
  foreach name $left_out {
    puts "scan_swap: $name left out, its clear depends on $hold_port"
  }
}

# the port that clocks a pin, through buffers and clock gates; an inverter or
# any other cell stops the trace with an error
proc scan_clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan_clock_root: [[$iterm getInst] getName] has an unconnected clock"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "scan_clock_root: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set iterm [$inst findITerm CLK] }
      BUF* - CKBUF* - HB* { set iterm [$inst findITerm A] }
      default { error "scan_clock_root: [$inst getName] ([[$inst getMaster] getName]) lies on the clock of [[$iterm getInst] getName]" }
    }
  }
}

# the net on a port, made if the port has none
proc scan_port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# the output of the tie cell that drives a net, or ""
proc scan_tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

# let the output port port_name carry the signal on net source, in place of the
# tie cell that drives it through its output buffer
proc scan_drive_port {port_name source buffer_master} {
  set block [ord::get_db_block]
  set net [scan_port_net $port_name]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    set tie_net $net
    set tie [scan_tie_driver $tie_net]
    if {$tie eq ""} {
      error "scan: $port_name is driven by logic, not by a tie cell"
    }
    if {[llength [$tie_net getITerms]] > 1} {
      error "scan: the tie cell on $port_name drives other loads too"
    }
    $tie disconnect
    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create $block $master "[string map {[ _ ] {}} $port_name]_buffer"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        $buffer setLocation {*}[[$iterm getInst] getLocation]
        $buffer setPlacementStatus PLACED
      }
    }
    set tie_inst [$tie getInst]
    odb::dbInst_destroy $tie_inst
    return
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  set tie [scan_tie_driver $tie_net]
  if {$tie eq ""} {
    error "scan: $port_name is driven by logic, not by a tie cell"
  }
  $input disconnect
  $input connect $source
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie_inst [$tie getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie_inst
  }
}

# Stitch chains by location: the flops are ordered along a serpentine over bands
# of eight rows, south to north, and cut into equal runs, one for each chain.
proc scan_stitch {chains clock_port in_port out_port buffer_master report_file} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 2.16]
  set keyed {}
  foreach flop [scan_flops] {
    if {![$flop isPlaced]} {
      error "scan_stitch: [$flop getName] is not placed"
    }
    set root [scan_clock_root [$flop findITerm CLK]]
    if {$root ne $clock_port} {
      error "scan_stitch: [$flop getName] is clocked from $root, not $clock_port"
    }
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$flop getName] $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  set total [llength $ordered]
  if {$total < $chains} {
    error "scan_stitch: $total scan flops for $chains chains"
  }

  set report [open $report_file w]
  puts $report "chain length inverting first last"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {$chain * $total / $chains}]
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set previous [scan_port_net "$in_port\[$chain\]"]
    for {set index $start} {$index <= $end} {incr index} {
      set flop [lindex $ordered $index 3]
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
        [$flop findITerm QN] connect $previous
      }
    }
    scan_drive_port "$out_port\[$chain\]" $previous $buffer_master

    # every SDFH inverts, so a chain of odd length inverts end to end
    set length [expr {$end - $start + 1}]
    puts $report [format "%d %d %d %s %s" $chain $length [expr {$length % 2}] \
      [lindex $ordered $start 2] [lindex $ordered $end 2]]
  }
  close $report
  puts "scan_stitch: $total scan flops in $chains chains"
}

# Flops in serpentine order over bands of eight rows, south to north. The
# northern band runs west, so the order ends at its west end.
proc scan_serpentine {flops} {
  set band [ord::microns_to_dbu 2.16]
  set top 0
  foreach flop $flops {
    set top [expr {max($top, [lindex [$flop getLocation] 1] / $band)}]
  }
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {($top - $row) % 2 ? $x : -$x}]
    lappend keyed [list $row $along [$flop getName] $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
  return [lmap entry $ordered {lindex $entry 3}]
}

# a run of flops with the last flop that is not named in avoid moved to its end
proc scan_end_off {flops avoid} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {![dict exists $avoid [$flop getName]]} {
      return [concat [lreplace $flops $index $index] [list $flop]]
    }
  }
  error "scan: no flop of the run may end a chain"
}

# thread flops from the net head, SI to QN, and return the net on the last QN
proc scan_link {flops head chain} {
  set block [ord::get_db_block]
  set previous $head
  set index 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      [$flop findITerm QN] connect $previous
    }
    incr index
  }
  return $previous
}

# the scan flops whose SI a net reaches, directly or through buffers and delay
# cells
proc scan_next_flops {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        dict set ::scan_path_buffers [$inst getName] 1
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# the flops of the chain that starts at net head, in order
proc scan_trace {head} {
  set flops {}
  set net $head
  while {1} {
    set next [scan_next_flops $net]
    if {[llength $next] == 0} {
      return $flops
    }
    if {[llength $next] > 1} {
      error "scan_trace: [$net getName] reaches [llength $next] scan inputs"
    }
    set flop [lindex $next 0]
    if {[lsearch -exact $flops $flop] >= 0} {
      error "scan_trace: the chain from [$head getName] loops at [$flop getName]"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return $flops
    }
  }
}

# buffers met on the shift paths and left without a load, and the nets that
# they leave without a driver or a load
proc scan_sweep_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $::scan_path_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      dict unset ::scan_path_buffers $name
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
        odb::dbNet_destroy $input
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Once the tree is built, each chain is threaded again so that the flops of one
# clock leaf follow each other. A leaf takes the mean place of its flops in the
# chain, which keeps the chain's course and its wires short where it runs
# through narrow channels, and the first and the last flop keep their places
# and connections.
proc scan_relink_by_leaf {heads report_file} {
  set report [open $report_file w]
  puts $report "chain length leaves crossings_before crossings_after"
  set total_before 0
  set total_after 0
  set chain 0
  set sequences {}
  set ::scan_path_buffers {}
  foreach head $heads {
    set flops [scan_trace $head]
    if {[llength $flops] < 3} {
      error "scan_relink_by_leaf: the chain from [$head getName] holds [llength $flops] flops"
    }
    set middle [lrange $flops 1 end-1]
    set keys {}
    set index 0
    foreach flop $middle {
      dict lappend keys [[[$flop findITerm CLK] getNet] getName] $index
      incr index
    }
    set ranks [dict map {leaf values} $keys {expr {[tcl::mathop::+ {*}$values] / double([llength $values])}}]
    set keyed {}
    set index 0
    foreach flop $middle {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      lappend keyed [list [dict get $ranks $leaf] $leaf $index $flop]
      incr index
    }
    set sorted [lmap entry [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]
    set sequence [concat [list [lindex $flops 0]] $sorted [list [lindex $flops end]]]
    lappend sequences [list $head $sequence]
    set before [scan_crossings $flops]
    set after [scan_crossings $sequence]
    incr total_before $before
    incr total_after $after
    puts $report [format "%d %d %d %d %d" $chain [llength $flops] [dict size $ranks] $before $after]
    incr chain
  }

  # every SI that moves is connected again, in the new order
  foreach entry $sequences {
    lassign $entry head sequence
    foreach flop [lrange $sequence 1 end] {
      [$flop findITerm SI] disconnect
    }
  }
  set chain 0
  foreach entry $sequences {
    lassign $entry head sequence
    scan_link [lrange $sequence 1 end] [[[lindex $sequence 0] findITerm QN] getNet] "${chain}_leaf"
    incr chain
  }
  set removed [scan_sweep_buffers]
  close $report
  puts "scan_relink_by_leaf: [llength $heads] chains, leaf crossings $total_before before and $total_after after, $removed buffers left without a load removed"
}

# how often a run of flops changes clock net
proc scan_crossings {flops} {
  set count 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}
