# FLAT_CORNER=slow|fast [FLAT_SCOPE=tile|lane] sta -no_splash -exit scripts/flat_timing.tcl
# from the repository root. Each session loads one corner, because with several
# loaded a generated latency mixes them.

proc flat_fail {message} {
  puts "FLAT_TIMING FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path]} {
    flat_fail "missing $path"
  }
  return $path
}

# output of a report command as a string
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    flat_fail "$command: $message"
  }
  return $text
}

set corner [env_or FLAT_CORNER ""]
set scope [env_or FLAT_SCOPE tile]
set lane_results [env_or LANE_RESULTS build/spmv_lane/results/asap7/spmv_lane/base]
set tile_results [env_or TILE_RESULTS build/spmv_tile/results/asap7/spmv_tile/base]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# FLAT_VIEWS=1 times the tile on the partition's timing view of the corner in
# place of its netlist, and FLAT_BOUNDARY names a file for the worst slack
# through each partition pin
set views [env_or FLAT_VIEWS 0]
set boundary [env_or FLAT_BOUNDARY ""]

switch -- $corner {
  slow { set kit_corner SS; set check max; set check_name setup }
  fast { set kit_corner FF; set check min; set check_name hold }
  default { flat_fail "FLAT_CORNER must be slow or fast, not '$corner'" }
}
if {$scope ni {tile lane}} {
  flat_fail "FLAT_SCOPE must be tile or lane, not '$scope'"
}
if {$views && $scope ne "tile"} {
  flat_fail "FLAT_VIEWS needs FLAT_SCOPE tile"
}

# every input before any is read, so that a missing one stops the run at once
if {$views} {
  set lane_view [need_file $lane_results/spmv_lane_$corner.lib]
} else {
  set lane_netlist [need_file $lane_results/6_final.v]
  set lane_spef [need_file $lane_results/6_final_$corner.spef]
}
if {$scope eq "tile"} {
  set tile_netlist [need_file $tile_results/6_final.v]
  set tile_spef [need_file $tile_results/6_final_$corner.spef]
  set sdc [need_file constraints/spmv_tile/func.sdc]
  set top spmv_tile
} else {
  set sdc [need_file constraints/spmv_lane/func.sdc]
  set top spmv_lane
}

# Liberty of the corner in all three flavours, the releases that the platform
# names; the SRAM views have a typical corner only
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    lappend libraries [need_file $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${release}.lib$suffix]
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram_256x64} {
  lappend libraries [need_file $platform/lib/NLDM/$macro.lib]
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    flat_fail "read_liberty $library: $message"
  }
}

# netlists; the partition's netlist stands in for its abstract, unless its view is timed
if {$views} {
  if {[catch {read_liberty $lane_view} message]} {
    flat_fail "read_liberty $lane_view: $message"
  }
} elseif {[catch {read_verilog $lane_netlist} message]} {
  flat_fail "read_verilog $lane_netlist: $message"
}
if {$scope eq "tile"} {
  if {[catch {read_verilog $tile_netlist} message]} {
    flat_fail "read_verilog $tile_netlist: $message"
  }
}
set log [captured [list link_design $top]]
puts -nonewline $log
if {[regexp -nocase {warning|error} $log]} {
  flat_fail "link_design $top left cells unresolved"
}
if {$scope eq "tile"} {
  foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1} {
      flat_fail "$lane not found in $top"
    }
    if {$views} {
      if {[get_property $cell ref_name] ne "spmv_lane" || ![$cell is_leaf]} {
        flat_fail "$lane is not linked to the partition view"
      }
    } elseif {[get_property $cell ref_name] ne "spmv_lane" || [$cell is_leaf] || [llength [get_cells -quiet $lane/*]] == 0} {
      flat_fail "$lane is not linked to the partition netlist"
    }
  }
}

# parasitics: the top's own nets, then each copy of the partition
if {$scope eq "tile"} {
  set spef_reads [list [list $tile_spef {}]]
  if {!$views} {
    foreach lane $lanes {
      lappend spef_reads [list $lane_spef $lane]
    }
  }
} else {
  set spef_reads [list [list $lane_spef {}]]
}
foreach read $spef_reads {
  lassign $read spef path
  set arguments [expr {$path eq "" ? [list $spef] : [list -path $path $spef]}]
  set log [captured [list read_spef {*}$arguments]]
  puts -nonewline $log

  # A partition output that the top leaves open has no net outside, so its
  # port in the partition's parasitics cannot be joined. Nothing else may warn.
  foreach line [split $log \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {$path ne "" && [regexp {Warning 1655: .* (\S+) not connected to net (\S+)/\1\.$} $line -> port lane]
        && $lane eq $path && [llength [get_pins -quiet $path/$port]] == 1
        && [[get_pins $path/$port] net] eq "NULL"} {
      puts "parasitics: $path/$port is open at the top"
      continue
    }
    flat_fail "read_spef $arguments: $line"
  }
}

# constraints of the func mode; the port budgets need the propagated tree
set ::clock_tree_built 1
set log [captured [list source $sdc]]
puts -nonewline $log
if {[regexp -nocase {warning|error} $log]} {
  flat_fail "$sdc did not apply cleanly"
}
set_propagated_clock [all_clocks]

# nothing may be left unannotated, unclocked or unconstrained; a driver without
# loads (a tree's dummy load, an unused macro output, an unread port) has no net
# to extract
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
  flat_fail "unreadable parasitic annotation report"
}
set names [regexp -all -inline {\S+} $listed]
if {[llength $names] != $unannotated} {
  flat_fail "read [llength $names] of $unannotated unannotated drivers"
}
set loaded {}
foreach name $names {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set net [[get_pins $name] net]
  }
  if {$net ni {{} NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "parasitics: [expr {$unannotated - [llength $loaded]}] unannotated drivers without loads, [llength $loaded] with loads, $partial partial"
if {[llength $loaded] > 0 || $partial > 0} {
  flat_fail "nets without parasitics: [lrange $loaded 0 9]"
}
set setup_check [captured {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]
puts -nonewline $setup_check
if {[string trim $setup_check] ne ""} {
  flat_fail "check_setup reported problems"
}

# worst path, worst slack and total negative slack, in ps
puts [captured [list report_checks -path_delay $check -format full_clock_expanded -digits 1]]
# Liberty's time unit on ASAP7 is the picosecond
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  flat_fail "time unit is [sta::unit_scale time] s, not 1 ps"
}
set worst [worst_slack -$check]
set total [total_negative_slack -$check]
puts [format "flat %s %s %s: WNS %+.1f ps, TNS %.1f ps" $scope $kit_corner $check_name $worst $total]

# Slew limits across both levels. The partitions' views show a partition's pins
# alone, so a wire that runs on inside a partition is judged here only.
puts [captured {report_check_types -max_slew -digits 1}]
set slew_misses [sta::max_slew_violation_count]
if {![string is integer -strict $slew_misses]} {
  flat_fail "slew violation count unreadable: $slew_misses"
}
puts "flat $scope $kit_corner slew: $slew_misses pins over their limit"
if {$slew_misses > 0} {
  puts [captured {report_check_types -max_slew -violators -digits 1}]
}

# Worst setup and hold slack of the paths through each partition pin, by path
# search on the view and the netlist alike. A netlist pin's own slack can carry
# the clock reconvergence credit of another path to the same register, and an
# output's driver can also feed the partition's own logic.
if {$boundary ne ""} {
  # the crossing's period warning, reported once above, would come with every search
  suppress_msg 1010
  set out [open $boundary w]
  foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
      # the netlist's partition has supply ports, which the view has not
      if {[$pin port_name] in {VDD VSS}} continue
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        flat_fail "[get_full_name $pin] is $direction"
      }
      if {[get_full_name $pin] in [get_full_name [get_pins -quiet $lane/core_clk]]} continue
      set setup INF
      set hold INF
      foreach {side delay} {setup max hold min} {
        foreach path [find_timing_paths -through $pin -path_delay $delay] {
          set slack [get_property $path slack]
          if {[string is double -strict $slack] && abs($slack) < 1e29
              && ([set $side] eq "INF" || $slack < [set $side])} {
            set $side $slack
          }
        }
      }
      puts $out [format "%s %s %s %s" [get_full_name $pin] $direction $setup $hold]
    }
  }
  close $out
  unsuppress_msg 1010
  puts "flat: boundary slacks written to $boundary"
}
if {$worst < 0} {
  flat_fail "$check_name slack [format %+.1f $worst] ps at $kit_corner"
}
if {$slew_misses > 0} {
  flat_fail "$slew_misses pins over their slew limit at $kit_corner"
}
puts "FLAT_TIMING PASS"
