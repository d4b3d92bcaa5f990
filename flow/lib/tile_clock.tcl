# The partitions' clock pins are left out of the tree builder and joined to the
# built tree at the point whose arrival, plus the partition's port-register
# latency, meets the spine registers' arrival. The partition's registers and
# the spine registers beside them then take the same edge.
namespace eval tile_clock {
  # take every pin of a master's instances off a clock port's net, returning
  # {instance pin} pairs
  proc detach {port_name master_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set detached {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach pair $detached {
      [[[ord::get_db_block] findInst [lindex $pair 0]] findITerm [lindex $pair 1]] disconnect
    }
    puts "tile_clock: [llength $detached] $master_name clock pins taken off $port_name"
    return $detached
  }

  # nets of the ungated tree below a port, reached through buffers alone
  proc tree_nets {port_name} {
    return [dict keys [below_nets [[[ord::get_db_block] findBTerm $port_name] getNet]]]
  }

  # Clock arrival at a pin in each corner of the session, in ps: midway
  # between the early and the late arrival, as port budgets count it.
  proc corner_arrivals {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
          dict lappend times $corner [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
    return [dict map {corner values} $times {
      expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
  }

  # arrivals at a net's driver; the port itself, where the clock is defined, is 0
  proc net_arrivals {net corners} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          return ""
        }
        return [corner_arrivals $pin]
      }
    }
    return [dict create {*}[concat {*}[lmap corner $corners {list $corner 0.0}]]]
  }

  proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # Candidate feed whose arrivals, moved from the current feed's, leave the
  # smallest miss over the corners. With no current feed the wanted arrivals
  # are given as misses against zero.
  proc nearest {candidates current misses} {
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrivals
      set worst 0.0
      dict for {corner miss} $misses {
        set step [expr {[dict get $arrivals $corner] - ($current eq "" ? 0.0 : [dict get $current $corner])}]
        set worst [expr {max($worst, abs($miss + $step))}]
      }
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $net $arrivals]
      }
    }
    return [lrange $best 1 2]
  }

  # Join each detached pin through a buffer of its own, placed at the pin and
  # fed from a net of the built tree. In each corner the target is the mean
  # arrival at the partition's spine registers, listed in spine_file, less the
  # partition's port-register latency in that corner (dict lane_latency). The
  # first feed allows buffer_delay for the buffer and its wire at the first
  # corner. The feed is then chosen again from the arrivals measured at the
  # pin, a few times, and the one with the smallest worst miss is kept.
  # A partition's clock buffer stands beside the driver of the tree net that
  # feeds it, so that the long wire to the partition's clock pin hangs on the
  # buffer. Hung on the tree net, three such wires slowed a BUFx6f that feeds
  # half the tree, and every register came 56 ps later at SS.
  proc place_beside_driver {buffer net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        $buffer setLocation $x [expr {$y + [[[$iterm getInst] getMaster] getHeight]}]
        return
      }
    }
    error "tile_clock: nothing drives [$net getName]"
  }

  # The first buffer of a partition's clock stands beside the feed's driver
  # and the second at the partition's clock pin, just outside its outline, so
  # that every partition's pin sees the slew that its views are written with.
  # From halfway to the pin, 40 to 60 um of wire gave 51 to 67 ps at SS, and
  # the views' arcs were off by up to 26 ps.
  proc place_chain {first second net pin} {
    place_beside_driver $first $net
    lassign [centre $pin] x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set box [[$pin getInst] getBBox]
    set width [[$second getMaster] getWidth]
    set height [[$second getMaster] getHeight]
    set edges [list \
      [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] \
      [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [$box yMax]] \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] \
      [expr {[$box xMax] - $x}] [list [$box xMax] [expr {$y - $height / 2}]]]
    set best ""
    foreach {distance location} $edges {
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $location]
      }
    }
    $second setLocation {*}[lindex $best 1]
  }

  proc attach {detached port_name spine_file lane_latency buffer_master buffer_delay} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set corners [dict keys $lane_latency]

    set owner {}
    set channel [open $spine_file]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 6} {
        dict set owner [lindex $line 2] [lindex $line 0]
      }
    }
    close $channel
    set spine {}
    foreach pin [all_registers -clock_pins] {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[dict exists $owner $name]} {
        dict for {corner arrival} [corner_arrivals $pin] {
          dict lappend spine [dict get $owner $name] $corner $arrival
        }
      }
    }

    set candidates {}
    foreach net [tree_nets $port_name] {
      set arrivals [net_arrivals $net $corners]
      if {$arrivals ne ""} {
        lappend candidates [list $net $arrivals]
      }
    }

    foreach pair $detached {
      lassign $pair inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set target {}
      set sums {}
      foreach {corner arrival} [dict get $spine $inst_name] {
        dict lappend sums $corner $arrival
      }
      dict for {corner values} $sums {
        dict set target $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $lane_latency $corner]}]
      }

      set name [string map {. _} $inst_name]
      set buffer [odb::dbInst_create $block $master clkbuf_$name]
      set net [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setPlacementStatus PLACED
      set feed_buffer [odb::dbInst_create $block $master clkbuf_${name}_feed]
      set feed_net [odb::dbNet_create $block clknet_${name}_feed]
      $feed_net setSigType CLOCK
      [$feed_buffer findITerm Y] connect $feed_net
      [$buffer findITerm A] connect $feed_net
      $feed_buffer setPlacementStatus PLACED

      set input [$feed_buffer findITerm A]
      set sta_pin [get_pins $inst_name/$pin_name]
      set first [lindex $corners 0]
      set wanted [dict map {corner value} $target {
        expr {-$value + ($corner eq $first ? 2 * $buffer_delay : 0.0)}
      }]
      lassign [nearest $candidates "" [dict create $first [dict get $wanted $first]]] feed arrivals
      set best ""
      set tried {}
      for {set round 0} {$round < 4} {incr round} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $feed
        place_chain $feed_buffer $buffer $feed $iterm
        lappend tried [$feed getName]
        estimate_parasitics -placement
        set reached [corner_arrivals $sta_pin]
        set misses [dict map {corner value} $reached {expr {$value - [dict get $target $corner]}}]
        set worst [tcl::mathfunc::max {*}[lmap miss [dict values $misses] {expr {abs($miss)}}]]
        if {$best eq "" || $worst < [lindex $best 0]} {
          set best [list $worst $feed $misses $reached]
        }
        lassign [nearest $candidates $arrivals $misses] feed arrivals
        if {[$feed getName] in $tried} {
          break
        }
      }
      lassign $best worst feed misses reached
      if {[$input getNet] ne $feed} {
        $input disconnect
        $input connect $feed
        place_chain $feed_buffer $buffer $feed $iterm
      }
      set text [lmap corner $corners {
        format "%s %.1f ps against %.1f (%+.1f)" $corner [dict get $reached $corner] \
          [dict get $target $corner] [dict get $misses $corner]
      }]
      puts "tile_clock: $inst_name/$pin_name from [$feed getName], [join $text {, }]"
    }
    estimate_parasitics -placement
  }

  # register clock pins below a clock net, through buffers and clock gates
  proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match ICG* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pins {*}[sink_pins [$out getNet]]
          }
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    return $pins
  }

  # mean arrival of a list of pins, in each corner
  proc mean_arrivals {pins} {
    set sums {}
    foreach pin $pins {
      dict for {corner arrival} [corner_arrivals $pin] {
        dict lappend sums $corner $arrival
      }
    }
    return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  }

  # Feed one input pin of the tree (a gate's or a buffer's) from the
  # candidate net that brings the mean arrival of pins nearest the target in
  # every corner, trying the nets that the arrivals predict best, measured one
  # at a time. Only nets driven within reach um of the pin are tried, because
  # a long unbuffered clock wire reads far slower once routed than estimated.
  # Returns the worst miss left.
  proc rejoin_input {iterm pins target candidates label reach} {
    set corners [dict keys $target]
    set feed [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set candidates [lmap candidate $candidates {
      lassign $candidate net arrivals driver
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getLocation] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) > [ord::microns_to_dbu $reach]} {
        continue
      }
      list $net $arrivals
    }]
    lappend candidates [list $feed [net_arrivals $feed $corners]]
    set arrivals [net_arrivals $feed $corners]
    set best ""
    set tried {}
    for {set round 0} {$round < 4} {incr round} {
      if {[$iterm getNet] ne $feed} {
        $iterm disconnect
        $iterm connect $feed
        estimate_parasitics -placement
      }
      lappend tried [$feed getName]
      set reached [mean_arrivals $pins]
      set misses [dict map {corner value} $reached {expr {$value - [dict get $target $corner]}}]
      set worst [tcl::mathfunc::max {*}[lmap miss [dict values $misses] {expr {abs($miss)}}]]
      if {$best eq "" || $worst < [lindex $best 0]} {
        set best [list $worst $feed $misses]
      }
      lassign [nearest $candidates $arrivals $misses] feed arrivals
      if {[$feed getName] in $tried} {
        break
      }
    }
    lassign $best worst feed misses
    if {[$iterm getNet] ne $feed} {
      $iterm disconnect
      $iterm connect $feed
      estimate_parasitics -placement
    }
    set text [lmap corner $corners {format "%s %+.1f ps" $corner [dict get $misses $corner]}]
    puts "tile_clock: $label ([llength $pins] registers) from [$feed getName], [join $text {, }]"
    return $worst
  }

  # candidate feeds: every net of the tree with its arrivals and driver, less
  # those in skip
  proc feeds {port_name corners {skip {}}} {
    set candidates {}
    foreach net [tree_nets $port_name] {
      if {[dict exists $skip $net]} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set arrivals [net_arrivals $net $corners]
      if {[dict size $arrivals] == [llength $corners]} {
        lappend candidates [list $net $arrivals $driver]
      }
    }
    return $candidates
  }

  # Move each clock gate on the tree below port_name to the tree net that
  # brings its registers' mean arrival nearest the target, in every corner.
  # The tree builder balances a gate as a sink of its own and leaves its
  # registers off the ungated registers' arrival.
  proc rejoin_gates {port_name target reach} {
    set candidates [feeds $port_name [dict keys $target]]
    set gates {}
    foreach net [tree_nets $port_name] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          lappend gates $iterm
        }
      }
    }
    foreach iterm $gates {
      set inst [$iterm getInst]
      set pins [sink_pins [[$inst findITerm GCLK] getNet]]
      if {[llength $pins] > 0} {
        rejoin_input $iterm $pins $target $candidates [$inst getName] $reach
      }
    }
  }

  # Subtrees whose registers match pattern, at least share of them and at
  # least least in number, are fed again as a whole from the tree net that
  # brings their mean arrival to the target. The spine registers stand in
  # narrow channels between the partitions, where the tree's branches arrive
  # late.
  proc rejoin_subtrees {port_name target pattern share least reach} {
    set roots {}
    foreach net [tree_nets $port_name] {
      set pins [sink_pins $net]
      set matching [llength [lsearch -all -glob [lmap pin $pins {get_full_name $pin}] $pattern]]
      if {$matching >= $least && $matching >= $share * [llength $pins]} {
        dict set roots $net $pins
      }
    }
    # keep the highest such nets only
    dict for {net pins} $roots {
      dict for {other other_pins} $roots {
        if {$other ne $net && [dict exists [below_nets $other] $net]} {
          set roots [dict remove $roots $net]
          break
        }
      }
    }
    dict for {net pins} $roots {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set candidates [feeds $port_name [dict keys $target] [below_nets $net]]
      rejoin_input [$driver findITerm A] $pins $target $candidates "subtree [$net getName]" $reach
    }
  }

  # buffers of the tree left driving nothing, removed until none is left
  proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
      set found 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set out [$inst findITerm Y]
        set net [$out getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
          set found 1
        }
      }
    }
    puts "tile_clock: $removed idle clock buffers removed"
  }

  # nets at and below a net, through buffers
  proc below_nets {net} {
    set found [dict create $net 1]
    set queue [list $net]
    while {[llength $queue] > 0} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ![dict exists $found $out]} {
          dict set found $out 1
          lappend queue $out
        }
      }
    }
    return $found
  }

  # Leaf buffers whose registers miss the target by more than tolerance, in
  # any corner, are fed again from an inner net of the tree (one that drives
  # buffers only, so that one more load barely moves it) driven within reach
  # um of the leaf. Each leaf tries the nets that the arrivals predict best,
  # measured one at a time, and keeps the best, its own feed included. A leaf
  # whose registers are mostly in the dict lead_pins (by clock pin name) aims
  # lead ps before the target. A net whose loads would then see more than
  # slew_limit ps, and more than before, is not taken: without that bound one
  # BUFx24 net took 23 leaves, read 169 ps at its loads on the placement's
  # wires and 312 ps once routed, and its leaves came 60 ps later than the
  # stage had balanced them.
  proc balance_leaves {port_name target tolerance reach slew_limit {lead_pins {}} {lead 0.0}} {
    set corners [dict keys $target]
    set goal $target
    set nets [tree_nets $port_name]
    set inner {}
    foreach net $nets {
      set driver ""
      set buffers_only 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {![string match BUF* [[$inst getMaster] getName]]} {
          set buffers_only 0
        }
      }
      if {$buffers_only} {
        lappend inner [list $net $driver]
      }
    }

    set moved 0
    set refused 0
    foreach net $nets {
      set pins {}
      set leaf ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set leaf $inst
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
          lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {[llength $pins] == 0 || $leaf eq ""} {
        continue
      }
      set input [$leaf findITerm A]
      set feed [$input getNet]
      set leading 0
      foreach pin $pins {
        if {[dict exists $lead_pins [get_full_name $pin]]} {
          incr leading
        }
      }
      set offset [expr {$leading > 0 && 2 * $leading >= [llength $pins] ? $lead : 0.0}]
      set target [dict map {corner value} $goal {expr {$value - $offset}}]
      set reached [mean_arrivals $pins]
      set current [net_arrivals $feed $corners]
      if {[dict size $current] != [llength $corners] || [dict size $reached] != [llength $corners]} {
        continue
      }
      set misses [dict map {corner value} $reached {expr {$value - [dict get $target $corner]}}]
      set worst [tcl::mathfunc::max {*}[lmap miss [dict values $misses] {expr {abs($miss)}}]]
      if {$worst <= $tolerance} {
        continue
      }

      # candidates ranked by the predicted worst miss
      lassign [$leaf getLocation] x y
      set below [below_nets $net]
      set ranked {}
      foreach entry $inner {
        lassign $entry other driver
        if {$driver eq "" || [dict exists $below $other] || $other eq $feed} {
          continue
        }
        lassign [$driver getLocation] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) > [ord::microns_to_dbu $reach]} {
          continue
        }
        set arrivals [net_arrivals $other $corners]
        if {[dict size $arrivals] != [llength $corners]} {
          continue
        }
        set predicted 0.0
        dict for {corner miss} $misses {
          set step [expr {[dict get $arrivals $corner] - [dict get $current $corner]}]
          set predicted [expr {max($predicted, abs($miss + $step))}]
        }
        lappend ranked [list $predicted $other]
      }

      set best [list $worst $feed $misses]
      foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
        set other [lindex $entry 1]
        set before [clock_eco::load_slew [input_iterms $other]]
        $input disconnect
        $input connect $other
        estimate_parasitics -placement
        set after [clock_eco::load_slew [input_iterms $other]]
        if {$after > $slew_limit && $after > $before} {
          incr refused
          continue
        }
        set trial [dict map {corner value} [mean_arrivals $pins] {expr {$value - [dict get $target $corner]}}]
        set trial_worst [tcl::mathfunc::max {*}[lmap miss [dict values $trial] {expr {abs($miss)}}]]
        if {$trial_worst < [lindex $best 0]} {
          set best [list $trial_worst $other $trial]
        }
      }
      lassign $best kept choice kept_misses
      if {[$input getNet] ne $choice} {
        $input disconnect
        $input connect $choice
        estimate_parasitics -placement
      }
      if {$choice ne $feed} {
        incr moved
        set text [lmap corner $corners {format "%s %+.1f" $corner [dict get $kept_misses $corner]}]
        puts [format "tile_clock: leaf %s (%d registers) from %s, worst miss %.1f ps, now %s" \
          [$leaf getName] [llength $pins] [$choice getName] $worst [join $text {, }]]
      }
    }
    puts "tile_clock: $moved leaf buffers fed again; $refused trials refused for slew over $slew_limit ps"
  }

  # a net's input pins
  proc input_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }
}
