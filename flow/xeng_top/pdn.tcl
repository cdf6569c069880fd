# Top power grid

# Core grid: rails, M5 and M6 straps, then the M7 straps and the M8 and M9 mesh, supply pins on M9
# M8 and M9 carry only supply. Their straps are 1.6 um wide at an 8 um pitch for each net, so that a
# 16 um bump pad covers two straps of its net in each direction.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Place the M5 and M6 straps at 5.4 um for each net, half the M7 pitch, so that a cell in the narrow strips
# beside the tiles is within about 3 um of a strap of each net along its rail. At 10.8 um the west strip's
# only ground strap lay at the die edge, 8 um from the cells beside the tile.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tile grid: the core grid's M7 straps cross each tile and land on its M6 supply straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells xeng_tile -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# Memory grid
# The memories' supply pins are M4 rails across their width: M5 straps over each memory land on them and reach the M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_256x256 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.35
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
