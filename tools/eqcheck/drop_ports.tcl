# tclsh tools/eqcheck/drop_ports.tcl IN OUT TOP PORT..
# Writes a copy of the netlist IN in which the output ports PORT.. of module
# TOP are plain wires, for a proof that leaves them out.
lassign $argv in out top
set ports [lrange $argv 3 end]
if {$top eq "" || [llength $ports] == 0} {
  error "usage: drop_ports.tcl IN OUT TOP PORT.."
}

set channel [open $in]
set text [read $channel]
close $channel

# MODULE
if {![regexp -indices "(?:^|\n)module\\s+$top\\s*\\(" $text found]} {
  error "$in: no module $top"
}
set open_paren [lindex $found 1]
set close_paren [string first ")" $text $open_paren]
set body_end [string first "endmodule" $text $close_paren]
if {$close_paren < 0 || $body_end < 0} {
  error "$in: module $top is cut short"
}
set header [string range $text [expr {$open_paren + 1}] [expr {$close_paren - 1}]]
set body [string range $text [expr {$close_paren + 1}] [expr {$body_end - 1}]]

# PORT LIST
set kept {}
foreach name [split $header ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend kept $name
  }
}
if {[llength $kept] != [llength [split $header ","]] - [llength $ports]} {
  error "$in: module $top lacks some of the ports $ports"
}

# DECLARATIONS
foreach port $ports {
  set declaration "(^|\n)(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {[regexp "(^|\n)\\s*wire(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body]} {
    set count [regsub $declaration $body "\\1" body]
  } else {
    set count [regsub $declaration $body "\\1\\2wire\\3 $port;" body]
  }
  if {$count != 1} {
    error "$in: no output declaration of $port in $top"
  }
}

set channel [open $out w]
puts -nonewline $channel [string range $text 0 $open_paren]
puts -nonewline $channel [join $kept ", "]
puts -nonewline $channel ")"
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
