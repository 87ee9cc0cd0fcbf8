# ECO ON THE ROUTED DATABASE
# Slew gets a margin of its own here, because the flow's 35% would rebuffer hundreds of routed nets that
# meet the limit. Capacitance takes the same margin. Setup keeps 5 ps for the difference between this
# extraction and sign-off's.
export ECO_SLEW_MARGIN = 15
export ECO_SETUP_MARGIN = 5
