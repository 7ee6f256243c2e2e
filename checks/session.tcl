# Common start of the layout checks

source flow/settings.tcl
source flow/helpers.tcl

proc figure {name value} {
  puts "FIGURE $name $value"
}

# Verdict line and exit status
proc verdict {check passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $check: $text"
  exit [expr {$passed ? 0 : 1}]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Inputs
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  error "CHECK_DB names no layout database ([expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "unset"}])"
}
set check_db $::env(CHECK_DB)
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set_thread_count $thread_count

# corners and database
if {[info exists check_mode]} {
  define_corners slow fast
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
  }
}
read_db $check_db
set block [ord::get_db_block]
set routed [is_routed $block]
puts "Checks on $check_db ([expr {$routed ? "routed" : "not routed"}])"

# mode, clocks as built, wires
if {[info exists check_mode]} {
  set ::clock_tree_built 1
  # CHECK_CONSTRAINTS names another copy of the constraints, as for B0 or a fault
  set constraints_dir [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints"}]
  read_sdc $constraints_dir/$check_mode.sdc
  source $rc_script
  if {$routed} {
    # one extraction for both corners, as in the final stage
    file mkdir $check_dir
    extract_parasitics -ext_model_file $extraction_rules
    set spef_file $check_dir/[file rootname [file tail $check_db]]_$check_mode.spef
    write_spef $spef_file
    foreach corner {slow fast} {
      read_spef -corner $corner $spef_file
    }
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
}
