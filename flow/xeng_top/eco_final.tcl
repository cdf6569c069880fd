# Top timing ECO, second round: margins of its own

# The second round's repair is judged on the first round's wires, and its route of every signal net then gives
# each net a new wire. In run top-r13 that route moved hold at FF from +8.0 ps after the repair to -3.3 ps (at
# the third fold channel's level-3 macro's data inputs), and a tile input driver that the repair had brought
# under the 320 ps slew limit, _31501_, to 329.4 ps. Hold is repaired to 15 ps and slew and capacitance to 20%
# under their limits in this round. The first round keeps the margins of its own settings, since the second
# round repairs what its route changes.
set eco_hold_margin 15
set eco_slew_margin 20
