# Witney-DAN anti-windup ECO: fill, final checks, final views and routed timing
source flow/settings.tcl
source flow/settings_backend.tcl
source flow/common.tcl
source flow/eco_common.tcl
source flow/reports.tcl

read_eco_stage $build/12_2_route.def
set block [ord::get_db_block]
set reports $build/reports/eco
file mkdir $reports

# Fill
filler_placement $finish(fillers)
global_connect
check_supply_pins

# Checks
check_placement -verbose -report_file_name $reports/placement.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set markers [[$block findMarkerCategory DRC] getMarkerCount]
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
puts "ECO finish: $antennas antenna violations, $markers design rule markers, $unplaced cells unplaced"
# A new net that breaks the antenna rule at a pin gets a spare diode there in the next
# attempt (flow/eco.mk): on the three-lane revision two lanes' flag nets broke the met3
# side-area rule at their mux inputs after three rounds of bridges.
if {$antennas} {
  # Nets of the base that the route pass routed again count as new nets here.
  set rerouted {}
  set channel [open $build/scratch/route.def.nets]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "route"} { dict set rerouted [plain_name [lindex $line 1]] 1 }
  }
  close $channel
  set channel [open $reports/antenna.rpt]
  set net_name ""
  set pin_name ""
  set guards {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} { set pin_name ""; continue }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[string match "*VIOLATED*" $line] && $pin_name ne ""
        && ([string match "$eco(prefix)_*" $net_name] || [dict exists $rerouted [plain_name $net_name]])} {
      dict set guards "$pin_name $net_name" 1
    }
  }
  close $channel
  if {[dict size $guards]} {
    set channel [open $reports/guard_pins.txt a]
    foreach guard [dict keys $guards] { puts $channel $guard }
    close $channel
    puts "ECO finish: [dict size $guards] pins of new nets over the antenna rule listed for a spare diode"
  }
}
if {$antennas || $markers || $unplaced} { error "the ECO layout fails its checks" }

# Final views, written before extraction because it drops the router's patches
write_db $build/12_eco.odb
write_def $build/12_eco.def
write_verilog -remove_cells $finish(fillers) $build/12_eco.v
write_verilog -include_pwr_gnd $build/12_eco_pg.v

# Timing on extracted wires, slow with the largest RC and fast with the smallest
remove_fillers
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
  extract_parasitics -ext_model_file $::env(RC_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
  write_spef $build/12_eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/12_eco_$corner.spef
}
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_step $reports/step_after.rpt
report_placed $reports

# Design rules with the scan_en tree in view, which the case analysis hides from the timer
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules_all_modes.rpt
puts [format "ECO finish: %d slew, %d capacitance and %d fanout violations on the extracted wires" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Nets of the base that the change loads must keep within the slew limit on the extracted
# wires. The edit judges them on the base's routed slew and the placement's wires, but the
# router may take a new branch far round: on the 100 MHz base a register's sign bit, at
# 0.47 ns with 0.031 pF, gained an xor2_4 input of 0.016 pF and 196 um of branch and rose
# to 1.17 ns. Such a net is listed for the next attempt, in which the edit puts its gained
# loads behind a buffer at its driver (flow/eco.mk).
set over {}
foreach inst [$block getInsts] {
  if {![string match "$spares(prefix)_*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [string match "$eco(prefix)_*" [$net getName]]} continue
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "" || [string match "$spares(prefix)_*" [$driver getName]]} continue
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $eco(max_slew) * (1.0 - $eco(routed_slew_margin) / 100.0)} {
      dict set over [plain_name [$net getName]] $slew
    }
  }
}
# A net that an earlier attempt listed already has its gained loads behind a buffer at its
# driver, which is all that the edit can do for it: such a net is reported, and sign-off's
# own extraction judges it. On run 65's three-lane revision the flow's extraction read
# 1.033 and 0.991 ns on two such nets, and sign-off's 0.981 and 0.919 ns.
set listed {}
if {[file exists $reports/isolate_nets.txt]} {
  set channel [open $reports/isolate_nets.txt]
  foreach line [split [read $channel] \n] { if {$line ne ""} { dict set listed $line 1 } }
  close $channel
}
set added 0
set channel [open $reports/isolate_nets.txt a]
dict for {name slew} $over {
  if {[dict exists $listed $name]} {
    puts [format "ECO finish: %s, a net of the base that the change loads and that an earlier attempt listed, has %.3f ns of slew" $name $slew]
    continue
  }
  puts $channel $name
  puts [format "ECO finish: %s, a net of the base that the change loads, has %.3f ns of slew" $name $slew]
  incr added
}
close $channel
if {$added} {
  error "$added nets of the base that the change loads are over the slew limit less $eco(routed_slew_margin)%"
}

# Worst slack by group at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format slack_only
  report_checks -path_delay min -corner $corner -format slack_only
}

# Hold on the shift paths, the new scan links among them, with scan_en and test_mode high
set_case_analysis 1 [get_ports {scan_en test_mode}]
report_checks -path_delay min -corner fast -format slack_only
report_checks -path_delay min -corner fast -through [get_nets {*u_lane.clip_flag}] -group_path_count 8 > $reports/flag_shift_hold.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]
