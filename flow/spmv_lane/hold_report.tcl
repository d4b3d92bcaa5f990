source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source flow/lib/hold_report.tcl

proc hold_class {source sink} {
  if {[string match */SI $sink] || [string match "port scan_in*" $source]} {
    return "scan shift"
  } elseif {[string match "port *" $source]} {
    return "port inputs"
  } elseif {[string match "port *" $sink]} {
    return "port outputs"
  } elseif {[regexp {/(we_in|ce_in|addr_in|wd_in|wen_in|ren_in|raddr_in|waddr_in|wdata_in|wmask_in)(\[|$)} $sink]} {
    return "SRAM inputs"
  }
  return "register to register"
}

hold_report hold_class {"scan shift" "port inputs" "port outputs" "SRAM inputs" "register to register"} \
  $::env(REPORTS_DIR)/lane_hold_buffers.txt
