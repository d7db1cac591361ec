# Layout picture

source [file join $::env(TECH_DIR) setup.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros, pins and blockages over the bare rows
#
# PICTURE_STYLE routed shows the signal and clock wiring of the routing
# layers over the macros instead, without cells and supplies.
set hidden {Layers/* Nets/* Tracks/* Instances/Physical/* "Misc/Instances/Pin Names"}
set shown {Instances/StdCells/* Instances/Macro "Misc/Instances/Names" Blockages/* Layers/met2 Layers/met3}
if {[info exists ::env(PICTURE_STYLE)] && $::env(PICTURE_STYLE) eq "routed"} {
  set hidden {Instances/StdCells/* Instances/Physical/* "Misc/Instances/Pin Names" Tracks/* Nets/Power Nets/Ground
    Layers/*}
  set shown {Instances/Macro "Misc/Instances/Names" Nets/Signal Nets/Clock}
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
  set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
      lappend shown Layers/[$layer getName]
    }
  }
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
foreach control $shown {
  lappend options -display_option [list $control true]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no picture written to $::env(PICTURE_PNG)"
}
