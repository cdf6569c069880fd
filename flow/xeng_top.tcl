# Top settings

# Design
set top_module xeng_top
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "designs/xeng_top.json"}]
set sdc_file constraints/xeng_top.sdc
set nonscan_modules {sync_2ff reset_sync}

# Hardened tiles, by their abstract and slow-corner view
set hardened_modules {xeng_tile}
set tile_dir build/xeng_tile

# Synthesis
# The stock ABC run left the level-2 and level-3 adders as ripple chains about 30 gates deep, 370 ps short
# after placement. One round of delay-driven restructuring (SOP balancing, then mapping with choices) left the
# worst core path 220 ps inside the period before placement, for 24% more logic area; more rounds gained nothing.
set abc_script {
  &get -n
  &st
  &dch
  &nf
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf
  &put
  buffer -c
  topo
  stime -c
  upsize -c
  dnsize -c
}

# Macros
set macro_masters {xeng_tile fakeram7_256x256}
set macro_lefs [list $tile_dir/xeng_tile.lef $lef_dir/fakeram7_256x256.lef]
set macro_libs [list $lib_dir/fakeram7_256x256.lib $tile_dir/xeng_tile_SS.lib]

# Macro views by corner for the back end; the memories have a typical view only
set macro_corner_libs [dict create \
  SS [list $lib_dir/fakeram7_256x256.lib $tile_dir/xeng_tile_SS.lib] \
  FF [list $lib_dir/fakeram7_256x256.lib $tile_dir/xeng_tile_FF.lib]]

# Floorplan
# The outline follows the tile row; the utilization only gives the floorplan stage's first estimate.
set core_utilization 0.30
set aspect_ratio [expr {1 / 1.2}]
set core_margin 1.08
set macro_halo 2.0
set tile_channel 10.0
set sample_strip 20.0
set join_strip 30.0
set fold_channel 30.0
set egress_strip 30.0
set level_outline_script flow/xeng_top/outline.tcl
set level_floorplan_scripts {flow/xeng_top/macros.tcl flow/xeng_top/pins.tcl flow/xeng_top/regions.tcl}

# Routing
# M1 is left to the cells' own pins; signals use M2 to M7, and M8 and M9 carry the supply mesh.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set level_pdn_script flow/xeng_top/pdn.tcl
set supply_pin_layer M9

# Scan
# Chains 0 to 15 are the tiles' own. The top cuts its core flops into twelve chains near the tile chain's length,
# so that no top chain sets the shift time, and its fabric flops into one chain on hclk.
set level_scan_script flow/xeng_top/chains.tcl
set core_chains {16 17 18 19 20 21 22 23 24 25 26 27}
set fabric_chains {28}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set test_ports {scan_en test_mode}

# Placement
set place_density 0.62
