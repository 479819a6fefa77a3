# routing
export MIN_CLOCK_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25
export DETAILED_ROUTE_ITERATIONS = 64

# ECO stage: rounds on extracted wires until no corner misses slew or capacitance and no
# mode and corner has hold under the floor
export ECO_HOLD_FLOOR = 5
export ECO_ROUNDS = 3
