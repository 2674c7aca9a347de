# ===========================================================================
# eco_settings.tcl : partition ECO under windowed crosstalk
# ===========================================================================

# Coupling where two nets' timing windows meet counts twice at SS and not
# at all at FF, as the windowed crosstalk check counts it.
set xtalk_factors {2.0 0.0}

# Margins of the windowed repairs, setup and hold (ps). On run a3's
# partition the flow read windowed setup 4 ps better than the check did on
# sign-off's extraction.
set xtalk_margins {8.0 5.0}
