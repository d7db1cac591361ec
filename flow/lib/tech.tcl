#!/usr/bin/env tclsh
# Technology setup for sky130hd

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh tech.tcl OUTPUT_FOLDER \[MACRO ...\] \[NAME=VALUE ...\]"
    exit 2
}
set out [file normalize [lindex $argv 0]]
file mkdir $out

# Take the block's macros and refitted figures
set macros {}
set refits {}
set fitted_names {}
foreach word [lrange $argv 1 end] {
    if {[regexp {^(\w+)=(.+)$} $word -> name value]} {
        dict set refits $name $value
    } else {
        lappend macros $word
    }
}

proc say {text} {
    puts "tech: $text"
    flush stdout
}

proc kit_file {args} {
    set path [file join {*}$args]
    if {![file isfile $path]} {
        error "the kit lacks $path"
    }
    return $path
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    say "wrote [file tail $path]"
}

# Return a fitted figure, or the block's refit of it
proc fitted {name value} {
    lappend ::fitted_names $name
    if {[dict exists $::refits $name]} {
        set value [dict get $::refits $name]
        say "$name $value, refitted by the block"
    }
    return $value
}

set kit [file join $env(PDK_ROOT) sky130A]
set platform [file join $env(FLOW_HOME) platforms sky130hd]
set cells sky130_fd_sc_hd

# Kit views
# The technology LEF, cell LEF and GDS are the ones that sign-off reads by default, so that layout and sign-off
# see the same abstracts. Liberty comes from the PDK itself.
set tech_lef [kit_file $platform lef sky130_fd_sc_hd.tlef]
set cell_lef [kit_file $platform lef sky130_fd_sc_hd_merged.lef]
set cell_gds [kit_file $platform gds sky130_fd_sc_hd.gds]
set klayout_tech [kit_file $platform sky130hd.lyt]
# The kit's nominal technology LEF gives the via resistance per cut, which the flow's LEF lacks
set kit_tech_lef [kit_file $kit libs.ref $cells techlef ${cells}__nom.tlef]
set lib_folder [file join $kit libs.ref $cells lib]
set lib_slow [kit_file $lib_folder ${cells}__ss_100C_1v60.lib]
set lib_typical [kit_file $lib_folder ${cells}__tt_025C_1v80.lib]
set lib_fast [kit_file $lib_folder ${cells}__ff_n40C_1v95.lib]
say "cells: [file tail $lib_slow], [file tail $lib_typical], [file tail $lib_fast]"

# Technology LEF layers
proc lef_blocks {text keyword} {
    set blocks {}
    set name ""
    foreach line [split $text \n] {
        if {$name eq "" && [regexp "^$keyword (\\S+)\\s*\$" $line -> name]} {
            dict set blocks $name ""
        } elseif {$name ne "" && [regexp "^END $name\\s*\$" $line]} {
            set name ""
        } elseif {$name ne ""} {
            dict append blocks $name $line\n
        }
    }
    return $blocks
}

set routing_layers {}
set cut_layers {}
set tech_text [read_text $tech_lef]
dict for {name body} [lef_blocks $tech_text LAYER] {
    if {[regexp -line {^\s*TYPE ROUTING} $body]} {
        lappend routing_layers $name
        regexp -line {^\s*DIRECTION (\S+)} $body -> direction($name)
        regexp -line {^\s*PITCH ([\d.]+)(?: ([\d.]+))?} $body -> pitch_x($name) pitch_y($name)
        regexp -line {^\s*OFFSET ([\d.]+)(?: ([\d.]+))?} $body -> offset_x($name) offset_y($name)
        regexp -line {^\s*WIDTH ([\d.]+)} $body -> width($name)
        foreach axis {pitch offset} {
            if {[set ${axis}_y($name)] eq ""} {
                set ${axis}_y($name) [set ${axis}_x($name)]
            }
        }
    } elseif {[regexp -line {^\s*TYPE CUT} $body]} {
        lappend cut_layers $name
    }
}
say "routing layers: $routing_layers"

# Routing layers and tracks
# Signals stay on met1 to met4, because met5 belongs to the grid and the chip's straps. The clock keeps to the
# two thick layers for their lower resistance. Tracks are the kit's own pitch and offset on every layer, since
# the grid places its met5 straps and pins on tracks too.
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set grid_layers {met4 met5}
set text ""
foreach layer $routing_layers {
    append text [format "make_tracks %s -x_offset %s -x_pitch %s -y_offset %s -y_pitch %s\n" \
        $layer $offset_x($layer) $pitch_x($layer) $offset_y($layer) $pitch_y($layer)]
}
write_text [file join $out tracks.tcl] $text
write_text [file join $out routing.tcl] [format "set_routing_layers -signal %s-%s -clock %s-%s\n" \
    {*}$signal_layers {*}$clock_layers]

# Site and special cells
set site ""
dict for {name body} [lef_blocks $tech_text SITE] {
    if {$site eq "" && [regexp -line {^\s*CLASS CORE} $body]} {
        set site $name
    }
}
set macro_class {}
set macro_name ""
foreach line [split [read_text $cell_lef] \n] {
    if {[regexp {^MACRO (\S+)} $line -> macro_name]} continue
    if {$macro_name ne "" && [regexp {^\s*CLASS (.*?)\s*;} $line -> class]} {
        dict set macro_class $macro_name $class
        set macro_name ""
    }
}
set fill_cells {}
set antenna_cell ""
dict for {name class} $macro_class {
    if {[string match ${cells}__* $name] && $class eq "CORE SPACER"} {
        lappend fill_cells $name
    }
    if {[string match ${cells}__* $name] && $class eq "CORE ANTENNACELL"} {
        set antenna_cell $name
    }
}
set tap_cell ${cells}__tapvpwrvgnd_1
set tie_cell ${cells}__conb_1
set port_buffer ${cells}__buf_2
foreach name [list $tap_cell $tie_cell $antenna_cell $port_buffer] {
    if {![dict exists $macro_class $name]} {
        error "the cell LEF lacks $name"
    }
}
say "site $site, tap $tap_cell, antenna $antenna_cell, fill [llength $fill_cells] cells"

# Library cells
set lib_text [read_text $lib_slow]
set lib_cells [regexp -all -inline -- {cell \(\"([^\"]+)\"\)} $lib_text]
set lib_cells [lmap {whole name} $lib_cells {set name}]
set lib_cells [lsort -unique $lib_cells]
say "[llength $lib_cells] cells in the slow corner"
set decap_cells [lsearch -all -inline -regexp $lib_cells "^${cells}__decap_\\d+$"]

# Don't-use list
# Probe cells carry shapes on every layer. The lpflow cells serve power domains (isolation, level shifters,
# keepers, kapwr clock buffers), which the flow doesn't build, and the spare-cell macro is no logic. The drive-0
# variants take the same area as drive 1 with about 60% of its output limit at the slow corner, and clkinvlp
# has a third of the drive of clkinv at the same area, so dropping them costs no area. Drive 1 stays,
# because it is the smallest footprint of most functions and repair upsizes it where a path needs it.
set dont_use {}
foreach cell $lib_cells {
    set base [string range $cell [string length ${cells}__] end]
    if {[regexp {^(probe|probec)_} $base]
        || [regexp {^lpflow_} $base]
        || [regexp {^macro_sparecell} $base]
        || [regexp {_0$} $base]
        || [regexp {^clkinvlp_} $base]} {
        lappend dont_use $cell
    }
}
say "don't use [llength $dont_use] cells"
write_text [file join $out dont_use.txt] [join $dont_use \n]\n

# Clock-tree cells
# The tree is built from the kit's clock buffers and inverters only. It starts at drive 2, which takes twice
# the load of drive 1 for the same slew, and the root gets the strongest buffer.
set cts_buffers {}
set cts_inverters {}
foreach cell $lib_cells {
    if {$cell in $dont_use} continue
    if {[regexp "^${cells}__clkbuf_(\\d+)$" $cell -> drive] && $drive >= 2} {
        lappend cts_buffers $cell
    }
    if {[regexp "^${cells}__clkinv_(\\d+)$" $cell -> drive] && $drive >= 2} {
        lappend cts_inverters $cell
    }
}
proc by_drive {a b} {
    expr {[regexp -inline {\d+$} $a] - [regexp -inline {\d+$} $b]}
}
set cts_buffers [lsort -command by_drive $cts_buffers]
set cts_inverters [lsort -command by_drive $cts_inverters]
set cts_root_buffer [lindex $cts_buffers end]
say "clock buffers: $cts_buffers"

# Extraction rules
# Sign-off extracts the slow corner with the kit's maximum rules. Each table row gives, for one spacing to the
# neighbour on one side, the coupling and the ground capacitance of that side in pF/um, and the resistance of
# the wire in kohm/um. Rules count the layers from li1 (1) to met5 (6).
set rules_file [kit_file $kit libs.tech openlane rules.openrcx.sky130A.max.calibre]
set rules {}
set context ""
foreach line [split [read_text $rules_file] \n] {
    if {[regexp {^Metal (\d+) (.+?)\s*$} $line -> metal words]} {
        if {[regexp {^(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$} $words]} continue
        set context "$metal $words"
        dict set rules $context {}
    } elseif {$context ne "" && [regexp {^([\d.e+-]+) ([\d.e+-]+) ([\d.e+-]+) ([\d.e+-]+)$} $line -> distance coupling ground resistance]} {
        dict lappend rules $context [list $distance $coupling $ground $resistance]
    } elseif {[string match "END DIST*" $line]} {
        set context ""
    }
}
say "extraction rules: [file tail $rules_file]"

# Extraction rules by corner, for the routed stages and views
set rcx_rules {}
foreach {corner rc} {slow max typical nom fast min} {
    dict set rcx_rules $corner [kit_file $kit libs.tech openlane rules.openrcx.sky130A.$rc.calibre]
}

proc rule_rows {rules metal words} {
    if {![dict exists $rules "$metal $words"]} {
        error "the extraction rules lack Metal $metal $words"
    }
    return [dict get $rules "$metal $words"]
}

# Capacitance of one routed wire, per um
# A routed wire has a wire of its own layer on the next track on each side along a share of its length,
# and the layers below and above cover it along the same share. The rules give each of the four cases of
# cover, and the wire's capacitance is their mean weighted by that share. Coupling counts as grounded, as
# the timer reads it.
proc wire_capacitance {rules metal share} {
    set below [expr {$metal - 1}]
    set above [expr {$metal + 1}]
    set cover_below [expr {$below > 0 ? $share : 0.0}]
    set cover_above [expr {[dict exists $rules "$metal UNDER $above"] ? $share : 0.0}]
    set total 0.0
    foreach {under over context} [list 0 0 "OVER 0" 1 0 "OVER $below" 0 1 "UNDER $above" 1 1 "OVER $below UNDER $above"] {
        set weight [expr {($under ? $cover_below : 1.0 - $cover_below) * ($over ? $cover_above : 1.0 - $cover_above)}]
        if {$weight == 0.0} continue
        set rows [rule_rows $rules $metal $context]
        lassign [lindex $rows 0] spacing coupling ground
        lassign [lindex $rows end] far lone_coupling lone_ground
        set side [expr {$share * ($coupling + $ground) + (1.0 - $share) * $lone_ground}]
        set total [expr {$total + $weight * 2.0 * $side}]
    }
    return $total
}

proc wire_resistance {rules metal} {
    lassign [lindex [rule_rows $rules $metal "RESOVER 0"] 0] distance coupling ground resistance
    return $resistance
}

# Fitted figures
# Fitted on routed trials of the first block built with this setup, against extraction with these rules.
# Global routes take the rules themselves (below), so these figures shape only the estimates from
# placement, before and after the tree. There the paths of dense logic, such as the scheduler's
# eligibility masks of 28 stages, took 10 to 20% more capacitance on each net at sign-off than a
# neighbour and cover along 27% of each wire gave, and lost up to 0.95 ns from the tree. Along 34%, 95% of
# the worst endpoints lose at most 0.36 ns from placement and 0.11 ns from the tree. Along 40%, repair
# after placement overshot and the placement loss passed its margin at 39.5% of them. Resistance is taken
# 15% above the rules' straight wire, for the jogs and via stacks of detailed routes.
set neighbour_share [fitted neighbour_share 0.34]
set resistance_factor [fitted resistance_factor 1.15]

# Via resistance per cut in ohm, from the PDK's technology LEF
set via_layers [lef_blocks [read_text $kit_tech_lef] LAYER]
set text ""
foreach layer $routing_layers {
    set metal [expr {[lsearch $routing_layers $layer] + 1}]
    set c($layer) [wire_capacitance $rules $metal $neighbour_share]
    set r($layer) [expr {$resistance_factor * [wire_resistance $rules $metal]}]
    append text [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e\n" $layer $r($layer) $c($layer)]
}
foreach cut $cut_layers {
    if {![dict exists $via_layers $cut]
        || ![regexp -line {^\s*RESISTANCE ([\d.]+) ;} [dict get $via_layers $cut] -> ohms]} continue
    append text [format "set_layer_rc -via %s -resistance %.5e\n" $cut [expr {$ohms / 1000.0}]]
}

# Wire RC before routing
# Placement knows no layer. Horizontal wires take met1 and met3, and vertical ones met2 and met4, each by its
# share of the routed length on the trials. Routes also ran 15% longer than the placer's Steiner trees there,
# so both values per um carry that detour.
set detour [fitted detour 1.15]
set layer_share [fitted layer_share {met1 0.57 met3 0.43 met2 0.68 met4 0.32}]
foreach axis {h v} layers {{met1 met3} {met2 met4}} {
    set rc_r($axis) 0.0
    set rc_c($axis) 0.0
    foreach layer $layers {
        set share [dict get $layer_share $layer]
        set rc_r($axis) [expr {$rc_r($axis) + $detour * $share * $r($layer)}]
        set rc_c($axis) [expr {$rc_c($axis) + $detour * $share * $c($layer)}]
    }
}
append text [format "set_wire_rc -signal -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e\n" \
    $rc_r(h) $rc_c(h) $rc_r(v) $rc_c(v)]

# Global routes priced by the extraction rules
# The rules price a wire by its neighbours and cover, which a value per um can only average. Estimates of
# global routes take the rules of the slow corner that sign-off extracts, in the route stage's repair and in
# the checks that compare with extraction.
append text [list set estimate_rules $rules_file]\n

# The clock is routed on met3 and met4.
append text [format "set_wire_rc -clock -h_resistance %.5e -h_capacitance %.5e -v_resistance %.5e -v_capacitance %.5e\n" \
    $r(met3) $c(met3) $r(met4) $c(met4)]
write_text [file join $out rc.tcl] $text

# Setup margins
# Each stage repairs setup against this much more than zero slack, for what it loses on the way to
# extracted sign-off. On the same block, across the 200 worst endpoints at sign-off, 95% lost at most
# 0.36 ns from placement, where the clock is still ideal and the clock gates' skew and the route detours
# are unknown, 0.11 ns from the built tree, where long nets are still estimated from placement, and
# 0.05 ns from global routing, whose routes are priced by the extraction rules. The largest losses were
# 0.61, 0.25 and 0.07 ns, so the margins keep what the earlier trials of the block needed.
set margin_place [fitted margin_place 0.60]
set margin_cts [fitted margin_cts 0.50]
set margin_grt [fitted margin_grt 0.15]
set text ""
foreach {stage reason} {
    place "clock skew and route detours, not yet known after placement"
    cts "long nets still estimated from placement after the tree"
    grt "detailed routes that differ from the global routes"
} {
    append text "# $reason\n"
    append text [format "set setup_margin_%s %.2f\n" $stage [set margin_$stage]]
}
write_text [file join $out margins.tcl] $text

# SRAM macros
# The Liberty copies drop the 0.04 ns slew limit on address and mask pins, which no cell meets, and the
# constraints' limit on the design holds those pins instead. The LEF copies give every input pin a gate
# area, so that antenna repair protects nets into the macros.
set sram_folder [file join $kit libs.ref sky130_sram_macros]
set macro_libs {}
set macro_lefs {}
set macro_gds {}
foreach macro $macros {
    set lib [kit_file $sram_folder lib ${macro}_TT_1p8V_25C.lib]
    set text [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} [read_text $lib] ""]
    set copy [file join $out [file tail $lib]]
    write_text $copy $text
    lappend macro_libs $copy

    set lef [kit_file $sram_folder lef $macro.lef]
    set text [regsub -all -line {^(\s*)DIRECTION INPUT ;\s*$} [read_text $lef] "&\n\\1ANTENNAGATEAREA 0.06 ;"]
    set copy [file join $out $macro.lef]
    write_text $copy $text
    lappend macro_lefs $copy

    lappend macro_gds [kit_file $sram_folder gds $macro.gds]
}

# Stop on a refit that names no fitted figure
foreach name [dict keys $refits] {
    if {$name ni $fitted_names} {
        error "$name is no fitted figure, which are: $fitted_names"
    }
}

# Setup for the flow's Tcl and make
set names {
    tech_lef kit_tech_lef cell_lef cell_gds klayout_tech lib_slow lib_typical lib_fast macro_libs macro_lefs macro_gds
    site tap_cell tie_cell antenna_cell port_buffer fill_cells decap_cells
    dont_use cts_buffers cts_inverters cts_root_buffer signal_layers clock_layers grid_layers
    margin_place margin_cts margin_grt rcx_rules
}
set tcl_text ""
set make_text ""
foreach name $names {
    append tcl_text [list set $name [set $name]]\n
    append make_text "[string toupper $name] := [join [set $name]]\n"
}
append tcl_text [list set tech_folder $out]\n
append make_text "TECH_FOLDER := $out\n"
write_text [file join $out setup.tcl] $tcl_text
write_text [file join $out setup.mk] $make_text
say "done"
