# Functional ECO settings of the top

# The released top, as built from its own settings
source flow/xeng_top.tcl

# Design: the copy of the sources with eco/ applied
set eco_source build/xeng_top_eco/src
set design_json $eco_source/designs/xeng_top.json
set sdc_file $eco_source/constraints/xeng_top.sdc

# Start: the released top's final database, with its routing settings
set eco_start_odb build/xeng_top/6_final.odb
set eco_route_settings flow/xeng_top/route.tcl

# Cells of the change
set eco_nand_cell NAND2x1_ASAP7_75t_L
set eco_fill_prefix ECO_FILLER_
