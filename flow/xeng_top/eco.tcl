# Top timing ECO settings

# Margins on extracted parasitics
# Hold keeps the routing stage's 8 ps: flat timing over the hierarchy has read hold a few ps worse than the top alone.
set eco_slew_margin 10
set eco_setup_margin 5
set eco_hold_margin 8

# Port paths
# The ports' budgets follow the registers' mean clock arrival. Flat timing over the hierarchy takes that mean
# over the tiles' inner registers too, which lay earlier: in run top-r3 it read rst_n's removal and the chain
# inputs' hold 27 ps worse than the top alone. Port paths therefore get delay cells up to a margin of 30 ps,
# where the pin's setup slack leaves 60 ps.
set eco_port_margin 30
set eco_port_setup_room 60
set eco_delay_cell BUFx2_ASAP7_75t_L

# Clock slew at the slow corner above which a leaf's far registers get a buffer of their own
# The limit is 60 ps at TT; a leaf of top-r2 read 77 ps at TT and 80 ps at SS on its five far registers.
set eco_clock_slew_limit 50.0
set eco_clock_buffer BUFx12f_ASAP7_75t_L
