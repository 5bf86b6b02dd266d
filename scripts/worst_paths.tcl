# Worst setup and hold paths of the routed design, in short form
set build $::env(BUILD)
set database $::env(PATHS_DB)
set excerpt_file $::env(PATHS_FILE)
set report_dir $build/reports/worst_paths
file mkdir $report_dir

# Parasitics. Sign-off extracts its own from the layout that it was given, and we take
# those when they are at least as new as the database, because an older set belongs to
# an earlier layout and would time wires that are no longer there.
set signoff_dir $::env(PATHS_SIGNOFF_DIR)
# The flow's own extraction, as PREFIX_slow.spef and PREFIX_fast.spef (the base's by default)
set flow_spef [expr {[info exists ::env(PATHS_FLOW_SPEF)] ? $::env(PATHS_FLOW_SPEF) : "$build/11_final"}]
set spef(slow) $signoff_dir/ss_100C_1v60.spef
set spef(fast) $signoff_dir/ff_n40C_1v95.spef
set parasitics "sign-off's extraction in $signoff_dir"
foreach corner {slow fast} {
  if {![file exists $spef($corner)] || [file mtime $spef($corner)] < [file mtime $database]} {
    set spef(slow) ${flow_spef}_slow.spef
    set spef(fast) ${flow_spef}_fast.spef
    set parasitics "the flow's extraction, $spef(slow) and $spef(fast)"
    break
  }
}
puts "Parasitics: $parasitics"

# Views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_liberty $::env(SLOW_LIB)
read_liberty $::env(FAST_LIB)
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_db $database
read_spef -name slow $spef(slow)
read_spef -name fast $spef(fast)

# Modes and scenes. The SRAMs have a typical view only, which serves at both corners.
set slow_libs [list $::env(SLOW_LIB) {*}$::env(SRAM_LIBS)]
set fast_libs [list $::env(FAST_LIB) {*}$::env(SRAM_LIBS)]
foreach {mode sdc} [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] {
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
define_scene func_slow -mode func -liberty $slow_libs -spef slow
define_scene func_fast -mode func -liberty $fast_libs -spef fast
define_scene shift_fast -mode shift -liberty $fast_libs -spef fast

# What a path is, from the RTL units at its ends. The first pattern that matches the
# start and end pins names it.
set structures {
  {} {/SCD$} "scan chain stitch, one flop's Q to the next flop's scan data input"
  {} {/(RESET_B|SET_B)$} "reset copy to a register's asynchronous clear (recovery or removal)"
  {^frame_ready$} {u_stream\.} "stream ready from the pin through out_free and the output-register and queue load enables"
  {} {u_integrator\.(amplitude_|gen_channel)} "integrator step: gain shift of the demodulated product, 25-bit accumulate, clamp and hold select"
  {u_output\.carry_} {u_output\.(dac_|nuller_clip|carrier_clip)} "output sums: the four carried lane sums and the rounding half, then saturation into the DAC register"
  {} {u_decimator\.gen_channel.*value_} "decimator sum: the window-start select of the rounding half or the running sum, then the 40-bit add"
  {u_synth\.(carrier|nuller)_sum} {u_output\.carry_} "lane sum carried to the east edge, wire and buffers only"
  {u_cfg_front\.} {} "register port crossing from the clk_cfg front into the core (one clk_core period bound)"
  {u_cfg_core\.} {u_cfg_front\.} "acknowledge and held read data back to the clk_cfg front (one clk_core period bound)"
}
set units {
  u_timebase "timebase" u_window "window sequencer" u_regs "register file" u_stream "frame stream"
  u_output "output sums" u_cfg_front "register port front" u_cfg_core "register port core"
  u_channel_regs "channel registers" u_phase "phase generator" u_table "sine table"
  u_demod "demodulator" u_integrator "integrator" u_synth "synthesis" u_decimator "decimator"
  u_frame "frame buffer" u_core_reset "core reset synchronizer" u_cfg_reset "register port reset synchronizer"
}

proc unit_of {name} {
  set found "port $name"
  foreach {key text} $::units {
    if {[string first "$key." $name] >= 0 || [string first "$key/" $name] >= 0} { set found $text }
  }
  if {[regexp {gen_lane\[(\d+)\]} $name -> lane]} { set found "lane $lane $found" }
  if {[regexp {\.([a-z_]+)[^.]*\$_} $name -> register]} { append found " $register" }
  return $found
}

proc structure_of {start end} {
  foreach {start_pattern end_pattern text} $::structures {
    if {($start_pattern eq "" || [regexp $start_pattern $start]) && ($end_pattern eq "" || [regexp $end_pattern $end])} {
      return $text
    }
  }
  return "[unit_of $start] to [unit_of $end]"
}

# One path in short form: its ends, slack and structure, then the launch and the
# largest stage delays in path order. A stage is a cell with the wire into it.
proc path_lines {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set points [get_property $path_end points]
  set previous [get_property [lindex $points 0] arrival]
  set stages {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set is_port [get_property $pin is_port]
    set last [expr {$point eq [lindex $points end]}]
    if {!$is_port && !$last && [get_property $pin direction] eq "input"} continue
    set arrival [get_property $point arrival]
    if {$is_port} {
      set name [get_full_name $pin]
    } elseif {$last} {
      set name "wire to [get_full_name $pin]"
    } else {
      set inst [$pin instance]
      set name "[get_full_name $inst] ([string map {sky130_fd_sc_hd__ ""} [get_property $inst ref_name]])"
    }
    lappend stages [list [llength $stages] $name [expr {$arrival - $previous}]]
    set previous $arrival
  }
  set shown [lsort -integer -index 0 [lrange [lsort -real -decreasing -index 2 $stages] 0 3]]
  set text [format "start %.2f" [get_property [lindex $points 0] arrival]]
  foreach stage $shown { append text [format ", %s %+.2f" [lindex $stage 1] [lindex $stage 2]] }
  return [list \
    [format "slack %+.3f ns, arrival %.2f ns, required %.2f ns, %d stage%s" \
      [get_property $path_end slack] [get_property $path_end arrival] [get_property $path_end required] \
      [llength $stages] [expr {[llength $stages] == 1 ? "" : "s"}]] \
    "from $start" \
    "to   $end" \
    "is   [structure_of $start $end]" \
    "via  $text"]
}

# The worst paths of one search across every path group, each to its own endpoint
proc worst_paths {count args} {
  set found [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set found [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
  }}} $found]
  return [lrange $found 0 [expr {$count - 1}]]
}

proc section {channel title count args} {
  puts $channel "\n$title"
  set paths [worst_paths $count {*}$args]
  if {![llength $paths]} { error "no path found for '$title'" }
  set index 0
  foreach path_end $paths {
    set lines [path_lines $path_end]
    puts $channel "  [incr index]. [lindex $lines 0]"
    foreach line [lrange $lines 1 end] { puts $channel "     $line" }
  }
  puts [format "Worst paths: %s: %+.3f ns" $title [get_property [lindex $paths 0] slack]]
}

# Excerpt
set label $::env(PATHS_LABEL)
set channel [open $excerpt_file w]
puts $channel "Made by make worst-paths from $label, database written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}]"
puts $channel "Parasitics: $parasitics"
puts $channel "Setup at ss_100C_1v60 with rc max, hold at ff_n40C_1v95 with rc min, 5% OCV (10% on the SRAMs) from the SDC."
puts $channel "Stages: the arrival at the start point (start), then the four largest stage delays in ns, each a cell with the wire into it."

section $channel "Setup, func mode, slow corner, three worst" 3 -path_delay max -scenes func_slow
section $channel "Hold, func mode, fast corner, three worst" 3 -path_delay min -scenes func_fast
section $channel "Hold, func mode, fast corner, worst to a functional data input (D)" 1 \
  -path_delay min -scenes func_fast -to [get_pins */D]
section $channel "Hold, shift mode, fast corner, three worst" 3 -path_delay min -scenes shift_fast
section $channel "Setup, integrator step (each lane's u_integrator amplitude and channel state registers), slow corner" 1 \
  -path_delay max -scenes func_slow -to [get_cells {*u_integrator.amplitude_* *u_integrator.gen_channel*value_*}]
section $channel "Setup, output sums (u_output DAC and nuller clip registers), slow corner" 1 \
  -path_delay max -scenes func_slow -to [get_cells {*u_output.dac_nuller* *u_output.dac_carrier* *u_output.nuller_clip*}]
section $channel "Setup, decimator sums (each lane's u_decimator channel sum registers), slow corner" 1 \
  -path_delay max -scenes func_slow -to [get_cells {*u_decimator.gen_channel*value_*}]
section $channel "Setup, frame stream ready (from the frame_ready pin), slow corner" 1 \
  -path_delay max -scenes func_slow -from [get_ports frame_ready]
section $channel "Setup, lane synthesis unit (each lane's u_synth registers), slow corner" 1 \
  -path_delay max -scenes func_slow -to [get_cells {*u_synth.*}]
section $channel "Setup, table read (each lane's u_table sine and cosine registers), slow corner" 1 \
  -path_delay max -scenes func_slow -to [get_cells {*u_table.carrier_cos* *u_table.carrier_sin* *u_table.nuller_cos* *u_table.nuller_sin*}]
section $channel "Setup, table values into the demodulator (from each lane's u_table sine and cosine registers), slow corner" 1 \
  -path_delay max -scenes func_slow -from [get_cells {*u_table.carrier_cos* *u_table.carrier_sin* *u_table.nuller_cos* *u_table.nuller_sin*}]
section $channel "Setup, ADC input (from the adc pins), slow corner" 1 \
  -path_delay max -scenes func_slow -from [get_ports {adc_data[*] adc_valid}]
section $channel "Setup, outputs to the frame stream, DAC and scan pins, slow corner" 1 \
  -path_delay max -scenes func_slow -to [get_ports {frame_data[*] frame_valid frame_last dac_* scan_out[*]}]
close $channel

# Full reports of the same searches
report_checks -path_delay max -scenes func_slow -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} > $report_dir/setup_func_slow.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 3 -sort_by_slack > $report_dir/hold_func_fast.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 3 -sort_by_slack > $report_dir/hold_shift_fast.rpt
report_checks -path_delay max -scenes func_slow -to [get_cells {*u_integrator.amplitude_* *u_integrator.gen_channel*value_*}] > $report_dir/setup_integrator.rpt
report_checks -path_delay max -scenes func_slow -to [get_cells {*u_output.dac_nuller* *u_output.dac_carrier* *u_output.nuller_clip*}] > $report_dir/setup_output.rpt
