# Routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source [file join $tech_folder rc.tcl]
source [file join $tech_folder routing.tcl]
source [file join $tech_folder margins.tcl]
set_dont_use $dont_use

# Price the global routes by the extraction rules
#
# The rules replace the flow's values per um in every estimate of a global
# route from here on, so repair sees the estimate that the correlation check
# compares with extraction.
source $::env(PNR_HOOKS)
estimate_from_rules $estimate_rules

# Keep a share of the lower layers for pin access
#
# The shares are set here and not before placement, because the placer
# reads them too and inflates the cells by them.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
#
# Congestion is accepted here so that the overflow, the congestion report
# and the timing are written before the stage stops on them.
set congestion_report [file join $::env(RESULTS_DIR) congestion.rpt]
file delete -force $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
set overflow [routing_overflow $congestion_report]
puts "Global routing overflow: $overflow tracks"

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage grt [list overflow $overflow]
if {$overflow > 0} {
  error "global routing overflows by $overflow tracks, see $congestion_report"
}

# Repair limits, setup and hold on the global routes
#
# Limits are repaired only where the routes break them. The repair also
# buffers nets into the SRAMs against switching neighbours, which no limit
# asks for, and those buffers overflowed the routes at the SRAMs' corners.
# Setup repair changes only the cells of failing paths for the same reason.
set_placement_padding -masters $tie_cell -left 1 -right 1
global_route -start_incremental
if {[tcl::mathop::+ {*}[dict values [limit_violations]]] > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_setup_few_cells -setup_margin $setup_margin_grt
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports grt
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [routing_overflow $congestion_report]
puts "Global routing overflow after repair: $overflow tracks"
if {$overflow > 0} {
  error "global routing overflows by $overflow tracks after repair, see $congestion_report"
}

# Repair antennas on the global routes
#
# Nets into the SRAMs are covered too, since the run-time LEFs give their
# inputs a gate area.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file [file join $::env(RESULTS_DIR) antenna_grt.rpt]
global_connect
check_placement -verbose
check_supply_pins

# Route in detail
set drc_report [file join $::env(RESULTS_DIR) drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
set violations [routing_violations $drc_report]
puts "Detailed routing: $violations violations"
set antennas [check_antennas -report_file [file join $::env(RESULTS_DIR) antenna.rpt]]

# Save the stage
#
# The database is written before extraction, which drops the router's
# patches from it.
write_db [file join $::env(RESULTS_DIR) $::env(TOP).odb]
write_def [file join $::env(RESULTS_DIR) $::env(TOP).def]

# Report timing on extracted wires
extract_corners $::env(RESULTS_DIR)
report_stage route [list drc $violations antennas $antennas]
