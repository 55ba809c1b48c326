# PARTITION ECO SETTINGS
# Read by flow/partition_backend.mk and passed to the ECO stage through the environment, so that only
# that stage's stamp hashes them.

# Repair on the routed partition's own extraction (scripts/eco.tcl). Slew and capacitance margins
# are in percent of the limit, setup and hold margins in ps. Each round ends in a full detailed
# route, so one round is the default.
export ECO_ROUNDS = 1
export ECO_SLEW_MARGIN = 10
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10
