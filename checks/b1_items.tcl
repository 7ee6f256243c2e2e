# Item dumps of B0 and B1 for the B1 checks, read in tclsh

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc verdict {passed text} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $::check_name: $text"
  exit [expr {$passed ? 0 : 1}]
}

# Records of the named kinds in a dump, each without its kind. Every kind named must have records.
proc read_dump {path kinds} {
  if {![file exists $path]} {
    verdict 0 "$path is missing"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set items [dict create]
  foreach kind $kinds {
    dict set items $kind {}
  }
  foreach line $lines {
    if {[string match #* $line]} {
      continue
    }
    if {[catch {lindex $line 0} kind]} {
      verdict 0 "unreadable line in $path: $line"
    }
    if {[dict exists $items $kind]} {
      dict lappend items $kind [lrange $line 1 end]
    }
  }
  foreach kind $kinds {
    if {[llength [dict get $items $kind]] == 0} {
      verdict 0 "$path has no $kind records"
    }
  }
  return $items
}

# Records as a dictionary keyed by their first key_size fields
proc keyed {records {key_size 1}} {
  set result [dict create]
  set last [expr {$key_size - 1}]
  foreach record $records {
    set key [expr {$key_size == 1 ? [lindex $record 0] : [lrange $record 0 $last]}]
    dict set result $key [lrange $record $key_size end]
  }
  return $result
}

# B0's keys that B1 lacks or holds with other values, and B1's keys that B0 lacks: a dictionary
# of gone, changed and added, each a list of keys
proc compare_keyed {before after} {
  set result [dict create gone {} changed {} added {}]
  dict for {key value} $before {
    if {![dict exists $after $key]} {
      dict lappend result gone $key
    } elseif {[dict get $after $key] ne $value} {
      dict lappend result changed $key
    }
  }
  dict for {key value} $after {
    if {![dict exists $before $key]} {
      dict lappend result added $key
    }
  }
  return $result
}

# Differences as one phrase, or "" when there are none, with the first example of each kind
proc describe_differences {differences what before after} {
  set parts {}
  foreach {kind phrase} {gone "gone" changed "changed" added "added"} {
    set keys [dict get $differences $kind]
    if {[llength $keys] == 0} {
      continue
    }
    set key [lindex $keys 0]
    set example [switch -- $kind {
      gone {list $key [dict get $before $key]}
      added {list $key [dict get $after $key]}
      changed {list $key [dict get $before $key] now [dict get $after $key]}
    }]
    lappend parts "[llength $keys] $phrase, such as {$example}"
  }
  if {[llength $parts] == 0} {
    return ""
  }
  return "$what: [join $parts ", "]"
}
