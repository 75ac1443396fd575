# The spine: register slave and bridge, time base, crossbar and merge with
# their arbiters.
set ::spare_logic {u_ahb_slave.* u_ctl_bridge.* u_timestamp.* u_steer_xbar.* u_cpl_merge.*}
set ::spare_pitch 30.0
source [file join [file dirname [info script]] .. spare_cells.tcl]

# VERSION TIES
# Each bit's unused tie cell goes beside the one that drives the bit, where a
# metal-only change can swap them.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match "u_ahb_slave.g_version*.u_bit.u_high" [$inst getName]]} continue
  set low [$block findInst [string range [$inst getName] 0 end-4]low]
  set net [[$inst findITerm H] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    lassign [list $inst $low] driver spare
  } else {
    lassign [list $low $inst] driver spare
  }
  lassign [$driver getLocation] x y
  $spare setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
}
