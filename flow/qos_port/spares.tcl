# Register slave, issue arbiter, tenant state and rate control, completion,
# queue control and memory test.
set ::spare_logic {u_control_regs.* u_issue_arbiter.* u_tenant_state.* u_aimd.* u_completion.*
  u_ingress.* u_egress.* u_mbist.*}
set ::spare_pitch 16.0
source [file join [file dirname [info script]] .. spare_cells.tcl]
