# Procedures that the ECO sessions share

# Sign-off's timer carries a slew through a pin held constant and this session's does not, so the
# test_mode tree read 52 ps here and 110 ps in sign-off. Slew is therefore judged and repaired with
# test_mode free, and hold and setup with it held at 0.
proc with_test_mode_free {script} {
  unset_case_analysis [get_ports test_mode]
  uplevel 1 $script
  set_case_analysis 0 [get_ports test_mode]
}

proc read_extracted_wires {spef_file} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

# Pins of a net with their cells, masters and places
proc net_record {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  return $nets
}
