# CLOCK WIRES
# The tree is routed on M4 and above, so its wires are estimated with M5's
# resistance instead of the platform's 51 ohm/um, which would pull the tree
# builder towards large, clustered buffers.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, which costs hundreds of hold buffers. Their clock
# pins leave the clock net here and are driven from the register tree once it
# stands (clock_post.tcl).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set ::hung_clock_pins {}
if {[info exists ::env(CTS_HUNG_MACROS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_HUNG_MACROS)} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set on_clock 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} {
          set on_clock 1
        }
      }
      if {!$on_clock} continue
      lappend ::hung_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "Clock pins taken off the tree: [llength $::hung_clock_pins]"
