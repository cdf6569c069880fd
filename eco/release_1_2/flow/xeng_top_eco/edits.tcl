# Netlist edits of the functional ECO

# Force ahb_hreadyout high while hresetn is low
# The released netlist drives the port's output buffer from an inverter of the reset wait. A NAND of the
# reset wait and the buffered hresetn takes its place, which gives ahb_hreadyout = !reset_wait || !hresetn.
set block [ord::get_db_block]
set ready_buffer [eco_port_driver ahb_hreadyout]
set ready_net [[$ready_buffer findITerm A] getNet]
set ready_inverter [eco_net_driver $ready_net]
if {[[$ready_inverter getMaster] getName] ni {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L}} {
  error "edits: ahb_hreadyout's buffer is driven by [[$ready_inverter getMaster] getName], not an inverter"
}
set reset_wait_net [[$ready_inverter findITerm A] getNet]
set reset_net [[[eco_port_load hresetn] findITerm Y] getNet]
puts "edits: [$ready_inverter getName] drives [$ready_net getName] from [$reset_wait_net getName]; hresetn buffered on [$reset_net getName]"

# Add the gate where the inverter stood
set nand [odb::dbInst_create $block [[ord::get_db] findMaster $eco_nand_cell] eco_hreadyout_nand]
[$nand findITerm A] connect $reset_wait_net
[$nand findITerm B] connect $reset_net
set place [$ready_inverter getLocation]
eco_remove_inst $ready_inverter
[$nand findITerm Y] connect $ready_net
eco_place_in_fill $nand {*}$place

# The nets whose wires change
set eco_changed_nets [list $reset_wait_net $ready_net $reset_net]
