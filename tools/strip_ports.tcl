# Output ports taken off a netlist copy

# usage: tclsh tools/strip_ports.tcl TOP IN.v OUT.v PORT...
lassign $argv top source target
set ports [lrange $argv 3 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Find the top module's header and declarations
set start [string first "module $top" $text]
if {$start < 0} {
    set start [regexp -indices -inline "module\\s+$top\\s*\\(" $text]
    set start [lindex $start 0 0]
}
if {$start eq "" || $start < 0} {
    error "no module $top in $source"
}
set end [string first "endmodule" $text $start]
set body [string range $text $start $end]

# Take each port out of the header and declare it as a plain wire
set header_end [string first ";" $body]
set header [string range $body 0 $header_end]
set rest [string range $body [expr {$header_end + 1}] end]
regexp {^([^(]*\()(.*)(\)\s*;)$} $header -> opening names closing
set kept {}
foreach name [split $names ,] {
    if {[string trim $name] ni $ports} {
        lappend kept $name
    }
}
foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?${port}\\s*;)" $rest {\1wire\2} rest]} {
        error "no output $port in module $top"
    }
    puts "strip_ports: $port is now a wire of $top"
}
set body $opening[join $kept ,]$closing$rest

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$body[string range $text [expr {$end + 1}] end]
close $channel
