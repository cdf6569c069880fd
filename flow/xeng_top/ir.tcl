# Static IR drop

source flow/settings.tcl
source flow/scripts/common.tcl
stage_start ir

set ir_stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "4_place"}]
set supply_voltage 0.63
set ir_drop_share_pct 2.5
set ram_mw 6.0
open_stage $build_dir/$ir_stage.odb
set_parasitics_estimate
estimate_parasitics -placement

# M8 and M9 have no resistance in the kit's views, which stops the analysis (PSM-0021).
# 0.01 per um, as sign-off takes, lies a little above the extraction rules' 8.4e-3 and 8.9e-3.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Cell power: a toggle rate of 0.2 a cycle at the inputs, carried through the logic by the timer, clocks at their periods
set_power_activity -input -activity 0.2
set block [ord::get_db_block]
set cell_mw 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_mw [expr {$cell_mw + 1e3 * [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]}]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set mw_per_um2 [expr {$cell_mw / $cell_area}]
puts [format "ir: top cells %.2f mW on %.1f um2, %.4f mW/um2" $cell_mw $cell_area $mw_per_um2]

# Tile power from the tile's own sign-off record
# Take the tile's recorded power, as sign-off does, because an estimate from the top's cell density read
# 19.3 mW against the tile's 50.2 mW and hid most of the top's drop.
set tile_mw ""
set handle [open runs/signoff.csv]
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name figure value
  if {$name eq "xeng_tile" && $figure eq "power_mw"} {
    set tile_mw $value
  }
}
close $handle
if {![string is double -strict $tile_mw]} {
  error "ir: runs/signoff.csv has no power_mw figure for xeng_tile"
}

# Macro power: 6 mW for each level-2 and level-3 memory
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getName] {
    fakeram7_256x256 {
      set power_mw $ram_mw
    }
    xeng_tile {
      set power_mw $tile_mw
      puts [format "ir: %s at %.2f mW, the tile's sign-off record" [$inst getName] $power_mw]
    }
    default {
      continue
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
  set macro_mw [expr {$macro_mw + $power_mw}]
}
set total_mw [expr {$cell_mw + $macro_mw}]
set core [$block getCoreArea]
set core_mm2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] * 1e-6}]
puts [format "ir: total %.1f mW (cells %.1f, macros %.1f), %.2f W/mm2 of core" \
  $total_mw $cell_mw $macro_mw [expr {$total_mw * 1e-3 / $core_mm2}]]

# Drop on each rail from its bumps
set_pdnsim_net_voltage -net $power_net -voltage $supply_voltage
set_pdnsim_net_voltage -net $ground_net -voltage 0
foreach net [list $power_net $ground_net] {
  set vsrc $build_dir/bumps.$net.vsrc
  if {![file exists $vsrc]} {
    error "ir: $vsrc is missing; run flow/xeng_top/bumps.tcl first"
  }
  set voltage_file $build_dir/ir.$net.voltage.csv
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltage_file -error_file $build_dir/ir.$net.rpt

  # Worst drop at a cell or macro supply pin, against the top's share
  set worst 0.0
  set where ""
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq $power_net ? $supply_voltage - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance/$terminal at ($x, $y)"
    }
  }
  close $handle
  set percent [expr {100 * $worst / $supply_voltage}]
  puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $net [expr {1e3 * $worst}] $percent $supply_voltage $where]
  if {$percent > $ir_drop_share_pct} {
    error [format "ir: %s drops %.2f%%, over the top's share of %.1f%%" $net $percent $ir_drop_share_pct]
  }
}
stage_done
