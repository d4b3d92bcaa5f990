source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/spmv_tile/setup.tcl
source flow/lib/hold_report.tcl

proc hold_class {source sink} {
  if {[string match */SI $sink] || [string match "port scan_in*" $source]} {
    return "scan shift"
  } elseif {[regexp {^u_lane\d/} $sink]} {
    return "spine to partition input"
  } elseif {[regexp {^u_lane\d/} $source]} {
    return "partition output to spine"
  } elseif {[string match "port fab_*" $source] || [string match *boundary* $sink]} {
    return "fabric inputs"
  } elseif {[string match u_spine* $sink]} {
    return "band to spine register"
  }
  return "others"
}

hold_report hold_class {"scan shift" "spine to partition input" "partition output to spine" "band to spine register" \
  "fabric inputs" "others"} $::env(REPORTS_DIR)/tile_hold_buffers.txt
