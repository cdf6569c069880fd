# Top timing ECO settings

# Margins on extracted parasitics
# Setup takes the routing stage's 10 ps, since the changed nets are judged on placement estimates until they
# are routed. Hold keeps the routing stage's 8 ps: flat timing over the hierarchy has read hold a few ps worse
# than the top alone.
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 8

# Longest distance from a driver to a load on the nets that the repair makes or changes, and the buffer that
# splits a longer one
# By the square of the length, the wire that gave 344 ps over 179 um gives about 70 ps over 80 um.
set eco_split_length 80.0
set eco_split_buffer BUFx4f_ASAP7_75t_L

# Nets that each round routes again: "changed" lays only the nets that the round changed, with the clock
# tree's root nets, and keeps every other wire; "all" takes every signal wire off and routes the die again from
# a new global route, which on this top takes as long as the routing stage.
set eco_reroute changed

# Routing keep-outs, {layer x0 y0 x1 y1} in um, in place for each round's detailed route
# M3 beside the VSS via stack of the M5 stripe at x = 12.18 um on the rail at y = 337.5 um, in the strip west of
# tile 0: the router left a spacing marker there between u_sample_fanout.data_q[14] and the stack through
# every pass and attempt of run top-r18's first round.
set eco_keepouts {{M3 12.207 337.465 12.258 337.535}}

# Lengthening of an untouched net's global route beyond which it keeps the routing stage's route, when every
# net is routed again
set eco_detour_length 100.0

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

# Removal view in func
# Shift times the reset ports' removal against the registers' mean arrival with no external delay, and func
# keeps them out of hold. On the routed database of top-r4 every other hold miss in shift was one in func
# too, so the func view takes these checks. It reads the removal 5 to 6 ps better than a session in shift,
# within the port margin. Reading the constraints again in shift over those of func left func's exceptions
# behind, and setup then read -3.4 ns.
proc eco_removal_view {} {
  unset_path_exceptions -hold -from [get_ports {rst_n hresetn}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports hresetn]
}

# Power recovery ahead of the repair
# Repeaters of BUFx12f and up that the routing stage's slew repair left go to BUFx6f. Clock leaves step through
# the list until every register that they clock sees at most the target slew at the slow corner, which leaves
# 10 ps below the leaf repair's own limit for the routes that the ECO makes.
set eco_large_repeaters {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco_repeater BUFx6f_ASAP7_75t_L
set eco_leaf_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set eco_leaf_slew 40.0
