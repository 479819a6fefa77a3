# routing
export MIN_CLOCK_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25
export DETAILED_ROUTE_ITERATIONS = 64

# ECO stage: hold rounds on extracted wires until no mode and corner is under the floor
export ECO_HOLD_FLOOR = 5
export ECO_HOLD_ROUNDS = 3
