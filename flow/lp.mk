# CLOCK GATES
# The clock gates of the macro clock pins are found and placed by the clock-tree hooks, and need no setting.

# ROUTING
# The ECO on the extracted wires repairs hold up to 12 ps rather than 5. At 5 ps (run R18a) it left a pool
# bank's write-data pin at +9.7 ps on the router's wires and +8.2 ps on the sign-off's at FF, below release
# 1.2's +9.8 ps.
export ECO_HOLD_MARGIN = 12
