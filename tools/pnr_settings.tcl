# ===========================================================================
# pnr_settings.tcl : laypnr settings sourced by every placement stage
# ===========================================================================

# Setup repair goes on closing the ends within reach when a few cannot meet.
# Paths that sizing cannot mend (a reset bypass that synthesis merged into
# complex gates) otherwise stop it early for every other end (RSZ-9945).
set_opt_config -close_reachable 1
