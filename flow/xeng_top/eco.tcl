# Top timing ECO settings

# Margins on extracted parasitics
# Hold keeps the routing stage's 8 ps: flat timing over the hierarchy has read hold a few ps worse than the top alone.
set eco_slew_margin 10
set eco_setup_margin 5
set eco_hold_margin 8

# Delay cell for the reset pins that miss removal
set eco_delay_cell BUFx2_ASAP7_75t_L
