# ============================================================================
# config_eco.mk : settings of the ECO rounds on the routed database
# ============================================================================

# The ECO on the routed database, with extracted parasitics. Two setup
# passes left e33 and e34 short of their margins (RSZ-0062).
export ECO_SETUP_MARGIN       = 0
export ECO_SETUP_PASSES       = 10
export ECO_HOLD_MARGIN        = 5
export ECO_HOLD_BUFFER_PCT    = 30

# The repair times the nets of the cells that it changes on Steiner
# estimates. On the 4,982 stages of the worst 400 setup paths of m9's
# detailed route (d12), those estimates read 2.8% below the extracted
# stage delays at the platform's wire values and 0.9% above at 1.15 times
# them (probe det11). Nets of over 40 pins still read about 20% low there.
export ECO_WIRE_SCALE         = 1.15
