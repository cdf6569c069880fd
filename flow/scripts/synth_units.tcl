# Synthesized cells and flops by unit
# A report, not a flow stage. The design is read and mapped as in 1_synth.tcl, with the same libraries, techmap,
# flop map and ABC run, but its hierarchy is kept, so that each module's own cells can be counted and each later
# RTL change compared with this baseline from the same script. The report is build/LEVEL/units.stat, with the
# Liberty areas, and the table build/LEVEL/units.tsv.

source flow/settings.tcl
set start [clock seconds]
file mkdir $build_dir
set stat_file $build_dir/units.stat
set table_file $build_dir/units.tsv
file delete $table_file
puts "synth_units: $top_module from $design_json, hierarchy kept"

# Hardened blocks stay black boxes with their RTL ports, as in synthesis
set blackbox_args {}
if {[info exists hardened_modules]} {
  foreach module $hardened_modules {
    lappend blackbox_args --blackboxed-module $module
    set macro_libs [lsearch -all -inline -not -glob $macro_libs */${module}_*.lib]
    puts "synth_units: $module kept as a black box"
  }
}

# Read cells and macros as black boxes
foreach lib [concat $lvt_libs $blackbox_libs] {
  yosys read_liberty -lib $lib
}

# Read the RTL
# read_slang inlines every module into the top unless it keeps the hierarchy; with it, each instance is a module of
# its own, named after its module and instance path (cascade$xeng_top.u_cascade). Read so and flattened, the top
# differs from synthesis's read by one OR gate before mapping.
set rtl_files [exec jq -r {.files[]} $design_json]
set include_args {}
foreach dir [exec jq -r {.inc // [] | .[]} $design_json] {
  lappend include_args -I $dir
}
yosys read_slang --keep-hierarchy --top $top_module {*}$include_args {*}$blackbox_args {*}$rtl_files
yosys hierarchy -check -top $top_module

# Drop the RTL's assertions, which would stay in the netlist as cells with no library view
yosys chformal -remove

# Elaborate and optimize without the generic ABC pass and without flattening, with synthesis's Kogge-Stone adders
yosys synth -top $top_module -noabc -run :fine
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys synth -top $top_module -noabc -run fine:
yosys opt_clean -purge

# Map flops on LVT, counting the gates before and after
# ASAP7 has no flop with an enable or a synchronous reset, so the flop map puts a multiplexer in front of each flop
# with an enable (a hold multiplexer) and one with a constant input in front of each flop with a synchronous
# reset. ABC then merges them into the logic, so the mapped cells show no multiplexer of their own.
yosys tee -q -o $build_dir/units.premap.stat stat
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $lvt_seq_lib {*}$dont_use_args
yosys tee -q -o $build_dir/units.ffmap.stat stat

# Map logic on LVT for delay, in every module
# ABC's result moves with the order of a module's gates as well as with its logic: flattened after this script's
# read, the top maps to 52,290 cells against synthesis's 50,064, and integ_ctrl maps to 811 or 822 cells with only
# its gates' order changed. A unit's cells and area within a few percent of the baseline can be the mapping's; its
# flops and hold multiplexers are fixed before ABC and compare exactly.
set liberty_args {}
foreach lib $lvt_libs {
  lappend liberty_args -liberty $lib
}
set constraint_file $build_dir/units.abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
set abc_args [list -D $synth_delay_target_ps]
if {[info exists abc_script]} {
  set abc_script_file $build_dir/units.abc.script
  set handle [open $abc_script_file w]
  puts $handle [string trim [join [lmap line [split $abc_script \n] {string trim $line}] \n]]
  close $handle
  set abc_args [list -script $abc_script_file]
  puts "synth_units: ABC runs the level's script $abc_script_file"
}
yosys abc {*}$abc_args -constr $constraint_file {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

# Report by module with the Liberty areas, and list the modules that it must cover
yosys tee -q -o $stat_file stat -top $top_module {*}$liberty_args -liberty [lindex $macro_libs 0]
yosys tee -q -o $build_dir/units.modules select -list-mod *
puts "synth_units: stat by module in $stat_file"

# Sort the library's sequential cells: flops and latches have an ff or latch group, clock gates are integrated
# clock gating cells
set flop_cells {}
set gate_cells {}
set cell ""
set handle [open $lvt_seq_lib]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {^\s*(ff|latch)\s*\(} $line]} {
    lappend flop_cells $cell
  } elseif {$cell ne "" && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
    lappend gate_cells $cell
  }
}
close $handle
set flop_cells [lsort -unique $flop_cells]
set gate_cells [lsort -unique $gate_cells]
if {![llength $flop_cells] || ![llength $gate_cells]} {
  error "synth_units: FAIL, no flop or no clock gate found in $lvt_seq_lib"
}

# Macro areas from their Liberty views; the hardened blocks have none here
set macro_area [dict create]
foreach lib $blackbox_libs {
  set cell ""
  set handle [open $lib]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && ![dict exists $macro_area $cell] && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
      dict set macro_area $cell $area
    }
  }
  close $handle
}
set boxes [expr {[info exists hardened_modules] ? $hardened_modules : {}}]

# Read the three stats: before the flop map, after it, and mapped. Every line of a module's part must be
# understood, its type lines must add up to its totals, and the mapped stat must name no internal cell.
set ignored {^\s*$|^\s+(\+-|\|)|^\s+(\d+|-)(\s+\S+)? (wires|wire bits|public wires|public wire bits|ports|port bits|memories|memory bits|processes)$|^\s+of which used for sequential elements: }
set counts [dict create]
set areas [dict create]
set children [dict create]
foreach {stage file} [list premap $build_dir/units.premap.stat ffmap $build_dir/units.ffmap.stat mapped $stat_file] {
  dict set counts $stage {}
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set module ""
  foreach line [concat $lines [list "=== end ==="]] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
      if {$module ne ""} {
        foreach part {cells submodules} {
          if {[::tcl::mathop::+ {*}[dict values [dict get $listed $part]]] != [dict get $stated $part]} {
            error "synth_units: FAIL, $file: the $part of $module by type do not add up to [dict get $stated $part]"
          }
        }
      }
      set module ""
      if {$name in {"design hierarchy" end}} break
      if {[dict exists $counts $stage $name]} {
        error "synth_units: FAIL, $file: $name appears twice"
      }
      set module $name
      set part ""
      set stated [dict create cells 0 submodules 0]
      set listed [dict create cells {} submodules {}]
      dict set counts $stage $module {}
    } elseif {$module eq "" || [regexp $ignored $line]} {
      continue
    } elseif {[regexp {^\s+(\d+)(\s+\S+)? (cells|submodules)$} $line -> n area part]} {
      dict set stated $part $n
    } elseif {$part ne "" && [regexp {^\s+(\d+)(?:\s+(\S+))?\s{3}(\S+)$} $line -> n area type]} {
      dict set listed $part $type $n
      if {$part eq "cells"} {
        dict set counts $stage $module $type $n
        if {$stage eq "mapped" && [string index $type 0] eq "\$"} {
          error "synth_units: FAIL, $file: $module keeps $n unmapped $type"
        }
        if {$stage eq "mapped" && $area eq "-" && $type ni $boxes} {
          error "synth_units: FAIL, $file: $module has $type with no Liberty area"
        }
      } elseif {$stage eq "mapped"} {
        dict lappend children $module $type $n
      }
    } elseif {$stage eq "mapped" && [regexp {^\s+Chip area for module '\\(.+)': ([0-9.]+)$} $line -> name area]} {
      if {$name ne $module} {
        error "synth_units: FAIL, $file: the area of $name is in the part of $module"
      }
      dict set areas $module $area
    } elseif {![regexp {^\s+Area for cell type \\(\S+) is unknown!$} $line -> type] || $type ni $boxes} {
      error "synth_units: FAIL, $file: cannot read the line '[string trim $line]' in the part of $module"
    }
  }
  set last_lines $lines
}

# The mapped stat ends with the whole top, which the table must add up to
set hierarchy_cells ""
set hierarchy_area ""
set in_hierarchy 0
foreach line $last_lines {
  if {$line eq "=== design hierarchy ==="} {
    set in_hierarchy 1
  } elseif {$in_hierarchy && $hierarchy_cells eq "" && [regexp "^\\s+(\\d+)\\s+\\S+ $top_module\$" $line -> n]} {
    set hierarchy_cells $n
  } elseif {$in_hierarchy && [regexp {^\s+Chip area for top module '\\(.+)': ([0-9.]+)$} $line -> name area]} {
    set hierarchy_area $area
  }
}
if {$hierarchy_cells eq "" || $hierarchy_area eq ""} {
  error "synth_units: FAIL, $stat_file has no total for $top_module in its design hierarchy"
}

# Every module of the design must have its part in each stat, with its area in the mapped one
set handle [open $build_dir/units.modules]
set modules [lsort [string trim [read $handle]]]
close $handle
if {$top_module ni $modules} {
  error "synth_units: FAIL, $top_module is not among the design's modules"
}
foreach module $modules {
  foreach stage {premap ffmap mapped} {
    if {![dict exists $counts $stage $module]} {
      error "synth_units: FAIL, no $stage stat for module $module"
    }
  }
  if {![dict exists $areas $module]} {
    error "synth_units: FAIL, no area for module $module in $stat_file"
  }
}
dict for {module listed} $children {
  foreach {child n} $listed {
    if {$child ni $modules} {
      error "synth_units: FAIL, $module holds $child, which is not a module of the design"
    }
  }
}

# Instances of each module in the top, walking down from it
set instances [dict create]
set queue [list $top_module 1]
while {[llength $queue]} {
  set queue [lassign $queue module n]
  dict incr instances $module $n
  if {[dict exists $children $module]} {
    foreach {child m} [dict get $children $module] {
      lappend queue $child [expr {$n * $m}]
    }
  }
}

# Each module's own figures
# Cells are the library's standard cells, flops and clock gates included; flops are its flops and latches, clock
# gates its integrated clock gates and muxes its cells named MUX* (the kit has none). Hold muxes are the flops with
# an enable before the flop map, each of which it gives a multiplexer. Macros are the memories and hardened blocks,
# and the area is that of the standard cells.
set columns {cells flops clock_gates muxes hold_muxes macros area_um2}
set figures [dict create]
foreach module $modules {
  if {![dict exists $instances $module]} {
    error "synth_units: FAIL, module $module is not under $top_module"
  }
  set own [dict create]
  foreach column $columns {
    dict set own $column 0
  }
  set area [dict get $areas $module]
  dict for {type n} [dict get $counts mapped $module] {
    if {[dict exists $macro_area $type]} {
      dict incr own macros $n
      set area [expr {$area - $n * [dict get $macro_area $type]}]
    } elseif {$type in $boxes} {
      dict incr own macros $n
    } else {
      dict incr own cells $n
      if {$type in $flop_cells} {
        dict incr own flops $n
      }
      if {$type in $gate_cells} {
        dict incr own clock_gates $n
      }
      if {[string match MUX* $type]} {
        dict incr own muxes $n
      }
    }
  }
  dict set own area_um2 [expr {abs($area) < 0.0005 ? 0.0 : $area}]

  # The flop map must have added one multiplexer for each enable and one for each synchronous reset
  set enables 0
  set resets 0
  dict for {type n} [dict get $counts premap $module] {
    if {[regexp {^\$_(DFFE|DFFSRE|ALDFFE|SDFFE|SDFFCE)_} $type]} {
      incr enables $n
    }
    if {[regexp {^\$_(SDFF|SDFFE|SDFFCE)_} $type]} {
      incr resets $n
    }
  }
  set muxes_before [expr {[dict exists $counts premap $module \$_MUX_] ? [dict get $counts premap $module \$_MUX_] : 0}]
  set muxes_after [expr {[dict exists $counts ffmap $module \$_MUX_] ? [dict get $counts ffmap $module \$_MUX_] : 0}]
  if {$muxes_after - $muxes_before != $enables + $resets} {
    error "synth_units: FAIL, the flop map added [expr {$muxes_after - $muxes_before}] multiplexers to $module, not\
      the $enables for enables and $resets for synchronous resets that the hold count takes"
  }
  dict set own hold_muxes $enables
  dict set figures $module $own
}

# One row for each unit, the module that its instances were uniquified from: the top first, then by name, with
# the figures of one instance; the last row adds up every instance
set units [dict create]
foreach module $modules {
  dict lappend units [lindex [split $module \$] 0] $module
}
set unit_names [concat [list $top_module] [lsort [lsearch -all -inline -not -exact [dict keys $units] $top_module]]]
set sums [dict create]
foreach column $columns {
  dict set sums $column 0
}
set handle [open $table_file.new w]
puts $handle [join [concat module instances $columns] \t]
foreach unit $unit_names {
  set unit_instances 0
  set unit_sums [dict create]
  foreach column $columns {
    dict set unit_sums $column 0
  }
  foreach module [dict get $units $unit] {
    set n [dict get $instances $module]
    incr unit_instances $n
    foreach column $columns {
      dict set unit_sums $column [expr {[dict get $unit_sums $column] + $n * [dict get $figures $module $column]}]
    }
    if {[dict get $figures $module] ne [dict get $figures [lindex [dict get $units $unit] 0]]} {
      puts "synth_units: $module differs from the other instances of $unit, so its row gives their mean"
    }
  }
  set row [list $unit $unit_instances]
  foreach column $columns {
    set total [dict get $unit_sums $column]
    dict set sums $column [expr {[dict get $sums $column] + $total}]
    if {$column eq "area_um2"} {
      lappend row [format %.3f [expr {$total / $unit_instances}]]
    } elseif {$total % $unit_instances} {
      lappend row [format %.1f [expr {double($total) / $unit_instances}]]
    } else {
      lappend row [expr {$total / $unit_instances}]
    }
  }
  puts $handle [join $row \t]
  puts "synth_units: [join $row { }]"
}
set row [list total [::tcl::mathop::+ {*}[dict values $instances]]]
foreach column $columns {
  lappend row [expr {$column eq "area_um2" ? [format %.3f [dict get $sums $column]] : [dict get $sums $column]}]
}
puts $handle [join $row \t]
close $handle
puts "synth_units: [join $row { }]"

# The sums must agree with the stat's own total of the top
if {[dict get $sums cells] + [dict get $sums macros] != $hierarchy_cells} {
  error "synth_units: FAIL, the table adds up to [expr {[dict get $sums cells] + [dict get $sums macros]}] cells\
    and macros, the stat to $hierarchy_cells"
}
set macros_area 0.0
foreach module $modules {
  dict for {type n} [dict get $counts mapped $module] {
    if {[dict exists $macro_area $type]} {
      set macros_area [expr {$macros_area + [dict get $instances $module] * $n * [dict get $macro_area $type]}]
    }
  }
}
if {abs([dict get $sums area_um2] + $macros_area - $hierarchy_area) > 0.01} {
  error "synth_units: FAIL, the table's cells and macros cover [expr {[dict get $sums area_um2] + $macros_area}] um2,\
    the stat $hierarchy_area um2"
}
file rename -force $table_file.new $table_file
puts "synth_units: over the hierarchy, cells [dict get $sums cells], flops [dict get $sums flops], clock gates\
  [dict get $sums clock_gates], macros [dict get $sums macros], in $table_file"
puts "synth_units: done in [expr {[clock seconds] - $start}] s"
