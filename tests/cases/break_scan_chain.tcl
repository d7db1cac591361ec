# Broken scan chain

# Copy a stitched netlist with one chain cut open. The register DEPTH places
# before the chain's scan_out gets its shift data from a constant, so the
# registers ahead of it never reach the port.
if {[llength $argv] != 4} {
  puts stderr "usage: tclsh break_scan_chain.tcl NETLIST COPY CHAIN DEPTH"
  exit 2
}
lassign $argv netlist copy chain depth

set handle [open $netlist]
set text [read $handle]
close $handle

# Index the drivers of every net
#
# A scan register is known by its SCD pin. Buffers and inverters that repair
# put on the chain are followed through to their input.
set registers {}
set buffers {}
foreach statement [split [string map {";\n" "\x01"} $text] "\x01"] {
  if {![regexp {^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} {
    continue
  }
  set connections {}
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  if {[dict exists $connections SCD] && [dict exists $connections Q]} {
    dict set registers [dict get $connections Q] [list $name [dict get $connections SCD]]
  } elseif {[regexp {__(clk)?(buf|inv|bufbuf|bufinv)_[0-9]+$} $master] && [dict exists $connections A]} {
    foreach output {X Y} {
      if {[dict exists $connections $output]} {
        dict set buffers [dict get $connections $output] [dict get $connections A]
      }
    }
  }
}

# Walk back from the scan output
if {![regexp -line "^\\s*assign scan_out\\\[$chain\\\] = (.*?)\\s*;" $text -> net]} {
  puts stderr "no assignment to scan_out\[$chain\] in $netlist"
  exit 1
}
for {set step 0} {$step <= $depth} {incr step} {
  while {![dict exists $registers $net] && [dict exists $buffers $net]} {
    set net [dict get $buffers $net]
  }
  if {![dict exists $registers $net]} {
    puts stderr "chain $chain ends after $step registers at $net"
    exit 1
  }
  lassign [dict get $registers $net] name shift_data
  set net $shift_data
}

# Tie that register's shift data low
set start [string first " $name" $text]
set pin [string first ".SCD(" $text $start]
set end [string first ")" $text $pin]
if {$start < 0 || $pin < 0 || $end < 0 || [string first ";" $text $start] < $pin} {
  puts stderr "could not find the shift data pin of $name"
  exit 1
}
set text [string replace $text $pin $end ".SCD(1'b0)"]
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
puts "Cut chain $chain at [string trim $name], $depth registers before scan_out\[$chain\]"
