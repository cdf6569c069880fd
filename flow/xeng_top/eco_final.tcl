# Top timing ECO, second round: margins of its own

# The second round's repair is judged on the first round's wires and on placement estimates for the nets that it
# changes, whose routes then differ from those estimates. Hold is repaired to 15 ps and slew and capacitance to
# 20% under their limits in this round; a route that moved hold by a few ps or a driver a few ps over the slew
# limit then still meets both. The first round keeps the margins of its own settings, since the second round
# repairs what its route changes.
set eco_hold_margin 15
set eco_slew_margin 20
