# reads a port table of the interface document, in its order, as a list of
# {port direction width}
proc read_port_table {path title} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set start [lsearch -regexp $lines "^\\.\\. table:: *[string map {" " "\\s+"} $title] *$"]
  if { $start < 0 } {
    error "$path has no table \"$title\""
  }

  # a simple table has three border lines: top, below the header, bottom
  set borders {}
  for {set index [expr { $start + 1 }]} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if { [regexp {^\s*=+( +=+)*\s*$} $line] } {
      lappend borders $index
      if { [llength $borders] == 3 } {
        break
      }
    } elseif { [llength $borders] == 0 && [string trim $line] != "" && ![string match "*:*:*" $line] } {
      error "$path: table \"$title\" does not start with a border"
    }
  }
  if { [llength $borders] != 3 } {
    error "$path: table \"$title\" is not closed"
  }

  # column starts from the top border
  set border [lindex $lines [lindex $borders 0]]
  set columns {}
  foreach match [regexp -all -indices -inline {=+} $border] {
    lappend columns [lindex $match 0]
  }

  set ports {}
  for {set index [expr { [lindex $borders 1] + 1 }]} {$index < [lindex $borders 2]} {incr index} {
    set line [lindex $lines $index]
    set cells {}
    for {set column 0} {$column < 3} {incr column} {
      set first [lindex $columns $column]
      set last [expr { [lindex $columns [expr { $column + 1 }]] - 1 }]
      lappend cells [string trim [string range $line $first $last]]
    }
    lassign $cells port direction width
    if { $port == "" } {
      continue
    }
    if { ![string is integer -strict $width] || $width < 1 } {
      error "$path: port $port in \"$title\" has width \"$width\""
    }
    lappend ports [list $port $direction $width]
  }
  if { [llength $ports] == 0 } {
    error "$path: table \"$title\" lists no ports"
  }
  return $ports
}

# pin names of a table, buses bit 0 first
proc port_table_pins {ports} {
  set pins {}
  foreach entry $ports {
    lassign $entry port direction width
    if { $width == 1 } {
      lappend pins $port
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$port\[$bit\]"
      }
    }
  }
  return $pins
}
