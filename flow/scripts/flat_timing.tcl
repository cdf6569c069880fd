# Flat timing over the hierarchy

set ::env(LEVEL) xeng_top
source flow/settings.tcl

# Corner, mode and limits
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$corner ni {SS FF}} {
  error "flat_timing: unknown corner '$corner', expected SS or FF"
}
set insertion_limit 595.0
set skew_limit 100.0
puts "flat_timing: start [clock format [clock seconds] -format %H:%M:%S], corner $corner, mode $mode"

# Final netlists and parasitics of both levels
proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file exists $path]} {
    error "flat_timing: $path is missing"
  }
  return $path
}
set top_netlist [input_file FLAT_TOP_NETLIST $build_dir/6_final.v]
set top_spef [input_file FLAT_TOP_SPEF $build_dir/6_final.spef]
set tile_netlist [input_file FLAT_TILE_NETLIST build/xeng_tile/6_final.v]
set tile_spef [input_file FLAT_TILE_SPEF build/xeng_tile/6_final.spef]

# Read this corner's cells and the memories' typical views
foreach lib [concat [corner_libs LVT $corner] [corner_libs SLVT $corner] $blackbox_libs] {
  read_liberty $lib
}

# Link the tile's netlist inside the top's
read_verilog $tile_netlist
read_verilog $top_netlist
link_design $top_module
set tiles [get_cells -filter "ref_name == xeng_tile" *]
if {[llength $tiles] == 0} {
  error "flat_timing: no xeng_tile instance in $top_netlist"
}
puts "flat_timing: [llength $tiles] tiles linked from $tile_netlist"

# Parasitics of the top, and of each tile copy at its path
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
puts "flat_timing: parasitics read from $top_spef and, for each tile, $tile_spef"

# Top constraints against the built tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The tile's memories have a typical view only, and take the tile constraints' 10% toward pessimism on delays and checks.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Clock arrival at a sink's rising edge, {earliest latest} in ps
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\^ \(clock prop} [$path tag]]} continue
      lappend found [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {[llength $found] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
}

# Insertion and spread of each clock over every register and memory clock pin
# Insertion counts from the clock port, the port driver's own delay left out; the spread is that of each pin's
# mean of earliest and latest arrival.
sta::find_timing_cmd 1
set failures {}
foreach clock_name {clk hclk} {
  set port_arrival [rise_arrival [sta::get_port_pin [get_ports $clock_name]]]
  if {$port_arrival eq ""} {
    set port_arrival [list 0.0 0.0]
  }
  set count 0
  set macro_count 0
  set earliest ""
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    lassign $arrival early late
    set early [expr {$early - [lindex $port_arrival 0]}]
    set late [expr {$late - [lindex $port_arrival 1]}]
    set mean [expr {($early + $late) / 2}]
    if {$earliest eq ""} {
      lassign [list $early $late $mean $mean [get_full_name $pin] [get_full_name $pin]] earliest latest low high low_pin high_pin
    }
    set earliest [expr {min($earliest, $early)}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$mean < $low} {
      set low $mean
      set low_pin [get_full_name $pin]
    }
    if {$mean > $high} {
      set high $mean
      set high_pin [get_full_name $pin]
    }
    incr count
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      incr macro_count
    }
  }
  if {$count == 0} {
    error "flat_timing: no clock pin reached by $clock_name"
  }
  set skew [expr {$high - $low}]
  puts [format "flat_timing: %s %d sinks (%d memory clock pins), insertion %.1f to %.1f ps, latest at %s" \
    $clock_name $count $macro_count $earliest $latest $latest_pin]
  puts [format "flat_timing: %s mean arrivals %.1f ps at %s to %.1f ps at %s, skew %.1f ps" \
    $clock_name $low $low_pin $high $high_pin $skew]
  if {$clock_name eq "clk"} {
    if {$latest > $insertion_limit} {
      lappend failures [format "clk insertion %.1f ps over %.0f ps" $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "clk skew %.1f ps over %.0f ps" $skew $skew_limit]
    }
  }
}
report_clock_skew -digits 1

# Setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "flat_timing: %s worst %.1f ps, total %.1f ps" $check $worst $total]
  if {$worst < 0} {
    lappend failures [format "%s worst %.1f ps, total %.1f ps" $check $worst $total]
  }
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Verdict
if {[llength $failures]} {
  foreach failure $failures {
    puts "flat_timing: FAIL $corner $mode: $failure"
  }
  exit 1
}
puts "flat_timing: PASS $corner $mode"
exit 0
