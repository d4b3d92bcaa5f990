# Clock-tree repairs timed on the session's wires: the placement's estimate at
# the clock stage, the extraction in an ECO round. They change the tree's nets
# only where a load's slew or a port register's arrival misses, and leave every
# other clock wire in place. Needs tile_clock.tcl and clock_repeat.tcl.

namespace eval clock_eco {
  # worst slew at a net's loads, in ps, over the corners of the session
  proc load_slew {loads} {
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      foreach transition {rise fall} {
        set slew [get_property $pin slew_max_$transition]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    return $worst
  }

  proc location {iterm} {
    return [[$iterm getInst] getLocation]
  }

  # centre of the instances of some pins, in database units
  proc centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [location $iterm] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    return [list [expr {round($sx / [llength $iterms])}] [expr {round($sy / [llength $iterms])}]]
  }

  # A new clock buffer named prefix_N, fed from feed, placed at x y and
  # driving the pins iterms on a clock net of its own. Returns that net.
  proc new_driver {master prefix feed iterms x y} {
    set block [ord::get_db_block]
    set index 0
    set name "${prefix}_[incr index]"
    while {[$block findInst $name] ne "NULL"} {
      set name "${prefix}_[incr index]"
    }
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $out
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $out
  }

  # loads cut into count groups of near loads, by halving along the longer side
  proc groups {loads count} {
    if {$count <= 1 || [llength $loads] <= 1} {
      return [list $loads]
    }
    set xs [lmap iterm $loads {lindex [location $iterm] 0}]
    set ys [lmap iterm $loads {lindex [location $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $loads]
    set first [expr {$count / 2}]
    set split [expr {[llength $sorted] * $first / $count}]
    return [concat [groups [lrange $sorted 0 [expr {$split - 1}]] $first] \
                   [groups [lrange $sorted $split end] [expr {$count - $first}]]]
  }

  # A tree net whose loads see more slew than sink_limit is cut into groups of
  # about sink_group near loads. The group nearest the driver stays on it;
  # each other group gets a copy of the driver, fed from the driver's own input
  # net and placed at the group's centre, so that its loads keep about the
  # same arrival. With kind registers, nets that clock two registers or more
  # are judged on their registers. With kind buffers, nets that feed tree
  # buffers alone are judged: cutting one moves the arrival of every register
  # below it, so that is done before the tree is balanced. Returns the names
  # of the nets changed.
  proc split_slow_nets {port_name sink_limit sink_group {kind registers}} {
    set changed {}
    foreach net [clock_nets_below $port_name] {
      set driver ""
      set loads {}
      set registers {}
      set fixed 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
          if {[[$inst getMaster] isSequential]} {
            lappend registers $iterm
          }
          # the partitions' and the banks' clock joins were chosen for their
          # arrival, and stay as they are
          if {[string match clkbuf_u_lane* [$inst getName]] || [[$inst getMaster] isBlock]} {
            set fixed 1
          }
        }
      }
      if {$driver eq "" || $fixed} {
        continue
      }
      if {$kind eq "registers"} {
        if {[llength $registers] < 2} continue
        set judged $registers
      } else {
        if {[llength $registers] > 0 || [llength $loads] < 2} continue
        set judged $loads
      }
      set driver_inst [$driver getInst]
      set master [$driver_inst getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      set input [$driver_inst findITerm A]
      set feed [$input getNet]
      if {$feed eq "NULL"} {
        continue
      }
      set slew [load_slew $judged]
      if {$slew <= $sink_limit} continue
      set count [expr {max(2, int(ceil(double([llength $loads]) / $sink_group)))}]
      # the group whose centre lies nearest the driver keeps it
      lassign [$driver_inst getLocation] dx dy
      set parts {}
      foreach group [groups $loads $count] {
        lassign [centre $group] cx cy
        lappend parts [list [expr {abs($cx - $dx) + abs($cy - $dy)}] $cx $cy $group]
      }
      set parts [lsort -integer -index 0 $parts]
      foreach part [lrange $parts 1 end] {
        lassign $part distance cx cy group
        set out [new_driver $master clock_split $feed $group $cx $cy]
        lappend changed [$out getName]
      }
      lappend changed [$net getName] [$feed getName]
      puts [format "clock_eco: %s, %d loads at %.1f ps, cut into %d groups" [$net getName] [llength $loads] $slew $count]
    }
    return [lsort -unique $changed]
  }

  # Registers clocked from port_name that a port matching one of patterns
  # reaches, or that reach one, through logic that holds no register.
  proc port_registers {port_name patterns} {
    set block [ord::get_db_block]
    set clocked {}
    foreach pin [tile_clock::sink_pins [[$block findBTerm $port_name] getNet]] {
      dict set clocked [[sta::sta_to_db_inst [$pin instance]] getName] $pin
    }
    set found {}
    foreach bterm [$block getBTerms] {
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set matched 1
        }
      }
      set net [$bterm getNet]
      if {!$matched || $net eq "NULL"} continue
      set forward [expr {[$bterm getIoType] eq "INPUT"}]
      set queue [list $net]
      set seen [dict create [$net getName] 1]
      while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          if {[$master isBlock]} continue
          if {[$master isSequential]} {
            if {[dict exists $clocked [$inst getName]]} {
              dict set found [$inst getName] [dict get $clocked [$inst getName]]
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] in {POWER GROUND} || [dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
    return $found
  }

  # Each port register whose clock arrival misses the target by more than
  # tolerance ps in a corner moves to the leaf net, driven within reach um and
  # holding fewer than capacity registers, whose registers' arrivals are
  # nearest the target in every corner, where they miss it by good ps at most. Nets named in stale, whose wires
  # changed in this session, are neither judged nor chosen. Returns the names
  # of the nets changed.
  proc move_port_registers {registers target tolerance good reach capacity stale} {
    set block [ord::get_db_block]
    set corners [dict keys $target]
    # a changed net has no extracted wires, so its arrivals and those of every
    # net below it are not judged
    set stale_set {}
    set queue [lmap name $stale {$block findNet $name}]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL" || [dict exists $stale_set [$net getName]]} continue
      dict set stale_set [$net getName] 1
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match ICG* $master])} continue
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    # leaf nets with their registers' mean arrivals
    set leaves {}
    set loads {}
    # ungated leaves only: a register never moves behind a clock gate
    foreach net [tile_clock::tree_nets core_clk] {
      if {[dict exists $stale_set [$net getName]]} continue
      set driver ""
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {$driver eq "" || [llength $pins] == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
      # nor onto a net that clocks a bank or joins a partition
      set joins 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match clkbuf_u_lane* [$inst getName]]} {
          set joins 1
        }
      }
      if {$joins} continue
      dict set leaves [$net getName] [list $net $driver [tile_clock::mean_arrivals $pins]]
      dict set loads [$net getName] [llength $pins]
    }
    set changed {}
    set moved 0
    dict for {name pin} $registers {
      set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
      set current [$iterm getNet]
      if {[dict exists $stale_set [$current getName]] || ![dict exists $leaves [$current getName]]} continue
      set arrivals [tile_clock::corner_arrivals $pin]
      set misses [dict map {corner value} $arrivals {expr {$value - [dict get $target $corner]}}]
      set worst [tcl::mathfunc::max {*}[lmap miss [dict values $misses] {expr {abs($miss)}}]]
      if {$worst <= $tolerance} continue
      lassign [[$iterm getInst] getLocation] x y
      set best [list $worst ""]
      dict for {leaf entry} $leaves {
        lassign $entry net driver predicted
        if {$net eq $current || [dict get $loads $leaf] >= $capacity} continue
        lassign [$driver getLocation] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) > [ord::microns_to_dbu $reach]} continue
        set miss 0.0
        foreach corner $corners {
          set miss [expr {max($miss, abs([dict get $predicted $corner] - [dict get $target $corner]))}]
        }
        if {$miss < [lindex $best 0]} {
          set best [list $miss $leaf]
        }
      }
      lassign $best kept leaf
      if {$leaf eq "" || $kept > $good || $kept > $worst - 5.0} {
        set text [lmap corner $corners {format "%s %+.1f" $corner [dict get $misses $corner]}]
        puts "clock_eco: port register $name misses by [join $text {, }] ps, no better leaf within $reach um"
        continue
      }
      set net [lindex [dict get $leaves $leaf] 0]
      $iterm disconnect
      $iterm connect $net
      dict incr loads $leaf
      lappend changed [$current getName] $leaf
      incr moved
      set text [lmap corner $corners {format "%s %+.1f" $corner [dict get $misses $corner]}]
      puts [format "clock_eco: port register %s from %s to %s, missed by %s ps, predicted %.1f" \
        $name [$current getName] $leaf [join $text {, }] $kept]
    }
    puts "clock_eco: $moved port registers moved"
    return [lsort -unique $changed]
  }

  # Port registers still early by more than tolerance ps in a corner, and
  # early in every corner, are clocked through a buffer of their own: one for
  # the early registers of each leaf, fed from that leaf's net and placed at
  # their centre. Returns the names of the nets changed.
  proc delay_early_registers {registers target tolerance buffer_master stale} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set groups {}
    dict for {name pin} $registers {
      set iterm [[$block findInst $name] findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {[$net getName] in $stale} continue
      set arrivals [tile_clock::corner_arrivals $pin]
      set early 1
      set worst 0.0
      dict for {corner value} $arrivals {
        set miss [expr {$value - [dict get $target $corner]}]
        if {$miss >= 0} {
          set early 0
        }
        set worst [expr {min($worst, $miss)}]
      }
      if {$early && $worst < -$tolerance} {
        dict lappend groups [$net getName] $iterm
      }
    }
    set changed {}
    dict for {name iterms} $groups {
      lassign [centre $iterms] x y
      set out [new_driver $master clock_delay [$block findNet $name] $iterms $x $y]
      lappend changed $name [$out getName]
      puts "clock_eco: [llength $iterms] early port registers of $name through [string range [$out getName] 0 end-4]"
    }
    return $changed
  }

  # A leaf whose port registers are late by more than floor ps in every corner
  # and by more than tolerance ps in one is fed again from a tree net of buffers alone, driven within
  # reach um of the leaf buffer, whose extracted arrivals bring those registers
  # within good ps of the target; the net's loads must read slew_limit ps at
  # most. The new branch's wire is not yet extracted and is not counted.
  # Returns the names of the leaf nets, whose arrivals are then predicted only.
  proc refeed_late_leaves {port_name registers target floor tolerance good reach slew_limit stale} {
    set block [ord::get_db_block]
    set corners [dict keys $target]
    set late {}
    dict for {name pin} $registers {
      set net [[[$block findInst $name] findITerm [get_property $pin lib_pin_name]] getNet]
      if {[$net getName] in $stale} continue
      set arrivals [tile_clock::corner_arrivals $pin]
      set misses [lmap corner $corners {expr {[dict get $arrivals $corner] - [dict get $target $corner]}}]
      if {[tcl::mathfunc::min {*}$misses] > $floor && [tcl::mathfunc::max {*}$misses] > $tolerance} {
        dict lappend late [$net getName] $pin
      }
    }

    set inner {}
    foreach candidate [tile_clock::feeds $port_name $corners] {
      lassign $candidate net arrivals driver
      if {$driver eq "" || [$net getName] in $stale} continue
      set buffers_only 1
      foreach iterm [tile_clock::input_iterms $net] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffers_only 0
        }
      }
      if {$buffers_only} {
        lappend inner $candidate
      }
    }

    set changed {}
    dict for {name pins} $late {
      set net [$block findNet $name]
      set leaf ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
      set input [$leaf findITerm A]
      set feed [$input getNet]
      set current [tile_clock::net_arrivals $feed $corners]
      set reached [tile_clock::mean_arrivals $pins]
      set misses [dict map {corner value} $reached {expr {$value - [dict get $target $corner]}}]
      set worst [tcl::mathfunc::max {*}[lmap miss [dict values $misses] {expr {abs($miss)}}]]
      set below [tile_clock::below_nets $net]
      lassign [$leaf getLocation] x y
      set best [list $worst ""]
      foreach candidate $inner {
        lassign $candidate other arrivals driver
        if {$other eq $feed || [dict exists $below $other]} continue
        lassign [$driver getLocation] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) > [ord::microns_to_dbu $reach]} continue
        set predicted 0.0
        foreach corner $corners {
          set step [expr {[dict get $arrivals $corner] - [dict get $current $corner]}]
          set predicted [expr {max($predicted, abs([dict get $misses $corner] + $step))}]
        }
        if {$predicted < [lindex $best 0] && [load_slew [tile_clock::input_iterms $other]] <= $slew_limit} {
          set best [list $predicted $other]
        }
      }
      lassign $best kept other
      set text [lmap corner $corners {format "%s %+.1f" $corner [dict get $misses $corner]}]
      if {$other eq "" || $kept > $good || $kept > $worst - 5.0} {
        puts "clock_eco: leaf [$leaf getName] ([llength $pins] late port registers, [join $text {, }] ps) has no earlier feed within $reach um"
        continue
      }
      $input disconnect
      $input connect $other
      lappend changed $name
      puts [format "clock_eco: leaf %s (%d late port registers, %s ps) from %s to %s, predicted %.1f" \
        [$leaf getName] [llength $pins] [join $text {, }] [$feed getName] [$other getName] $kept]
    }
    return $changed
  }

  # Each register clock pin that sees more than limit ps of slew gets a buffer
  # of its own beside it, on the same wire. Such a pin under a clock gate, on a
  # leaf of one or two registers, is not cut by split_slow_nets, and its slew
  # comes from the wire alone. Moving the leaf's driver to it instead stopped
  # global routing with congestion (GRT-0116). Returns the buffers' names.
  proc buffer_slow_sinks {limit buffer_master} {
    set added {}
    foreach pin [all_registers -clock_pins] {
      set slew 0.0
      foreach transition {rise fall} {
        set value [get_property $pin slew_max_$transition]
        if {$value ne "" && $value > $slew} {
          set slew $value
        }
      }
      if {$slew <= $limit} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      # a partition's clock was joined for its arrival, and stays
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      set name [insert_buffer -load_pins [list $pin] -buffer_cell $buffer_master \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_sink -net_name clock_sink_net]
      lappend added $name
      puts [format "clock_eco: %s at %.1f ps gets a buffer of its own" [get_full_name $pin] $slew]
    }
    return $added
  }

  # mean clock arrival of every register below port_name, in each corner
  proc register_mean {port_name} {
    set block [ord::get_db_block]
    return [tile_clock::mean_arrivals [tile_clock::sink_pins [[$block findBTerm $port_name] getNet]]]
  }
}
