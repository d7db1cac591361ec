# Synthesis of a block

# Read the settings (NAME=VALUE) and the RTL files from the command line
set files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        set setting($name) $value
    } else {
        lappend files $word
    }
}
foreach name {top tech sdc out threads} {
    if {![info exists setting($name)]} {
        error "synth.tcl needs $name=VALUE"
    }
}
set out $setting(out)
file mkdir $out
source [file join $setting(tech) setup.tcl]
puts "synth: top $setting(top), [llength $files] files, $setting(threads) threads"

# Read the slow corner, then the SRAMs, since the first library sets the units
read_liberty -dont_use $dont_use $lib_slow
foreach lib $macro_libs {
    read_liberty $lib
}

# Read the technology and cell abstracts for wire estimates
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
flow_source [file join $tech_folder rc.tcl]

# Keep every register of the RTL by name and polarity until the outline is frozen
set_thread_count $setting(threads)
if {[info exists setting(resets)]} {
    set_reset_inputs $setting(resets)
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and its functional constraints
read_rtl -top $setting(top) {*}$files
read_sdc -read_dir /opt/signoff $setting(sdc)

# Keep the instantiated clock gates, also those whose enable turns out constant
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match *sdlclkp* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# Build the netlist, with the inner stages for the equivalence check
puts "synth: synthesizing"
synthesize -stages [file join $out stages]
report_results
report_results > [file join $out $setting(top).results]
report_checks -path_count 20 > [file join $out $setting(top).paths]
report_estimate -path_count 4 > [file join $out $setting(top).estimate]
report_cell_usage > [file join $out $setting(top).usage]
write_netlist [file join $out $setting(top).v]
puts "synth: wrote [file join $out $setting(top).v]"

# Count cells: all of them, and logic without buffers and ties
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 inverters 0 registers 0 clock_gates 0 macros 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match *__conb_* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic_cells
        if {[get_property $cell is_inverter]} {
            dict incr counts inverters
        }
        if {[string match *dlclkp* $master]} {
            dict incr counts clock_gates
        }
    }
}
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
dict set counts registers $registers
set channel [open [file join $out $setting(top).counts] w]
dict for {name value} $counts {
    puts $channel "$name $value"
    puts "synth: $name $value"
}
close $channel
