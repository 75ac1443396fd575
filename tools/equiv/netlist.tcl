read_db $::env(EQUIV_DB)
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)

# SCAN OUTPUTS
# The RTL ties the scan outputs low and the stitched chains drive them from
# their last flops, so they are taken off a second copy for the check. Their
# nets and drivers stay. The flow marks these nets dont_touch, which would
# refuse the edit, so the mark is cleared in this copy first.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch false
    }
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_COPY)
