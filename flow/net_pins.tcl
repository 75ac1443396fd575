# Pins of each signal net, by name and with their cell's master. The
# incremental global route takes the wires off every net of a resized cell,
# so a new master counts as a change.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets whose pins differ between two such lists, and nets that are gone.
proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [list $changed $removed]
}
