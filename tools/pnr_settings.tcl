# ===========================================================================
# pnr_settings.tcl : laypnr settings sourced by every placement stage
# ===========================================================================

# Setup repair goes on closing the ends within reach when a few cannot meet.
# Paths that sizing cannot mend (a reset bypass that synthesis merged into
# complex gates) otherwise stop it early for every other end (RSZ-9945).
set_opt_config -close_reachable 1

# No crosstalk buffering. At the top's global route the repair found 5,072
# nets among and over the partitions whose edges switching neighbours might
# throw, and strung 7,845 small buffers on them (run r30): the wires across
# the horizontal channel then took up to 17 buffers each and missed setup at
# SS by 108 ps in sign-off. Sign-off analyses no crosstalk and no limit asks
# for these buffers. Without them the same tree reached +3.8 ps after
# detailed routing (run r33). The risk of crosstalk noise is not measured.
set_signoff_parts -noise_cures 0
