# Port bits of the pin order file, west to east
proc read_pin_order {path} {
  set file [open $path]
  set bits {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last]} {
      set step [expr {$first > $last ? -1 : 1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
      }
    } elseif {[regexp {^\w+$} $line]} {
      lappend bits $line
    } else {
      close $file
      error "pin order: cannot read line '$line'"
    }
  }
  close $file
  return $bits
}
