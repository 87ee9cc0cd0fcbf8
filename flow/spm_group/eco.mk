# ECO ON THE ROUTED DATABASE
# The flavour swaps keep 5 ps of setup for the difference between this extraction and sign-off's. The
# repair after them works at no margin (flow/spm_group/eco.tcl).
export ECO_SETUP_MARGIN = 5

# CLOCK CHANGES AND REPAIR MARGINS
# flow/spm_group/eco_edits.tcl. The sink slew is taken at SS, where run Z6's 61.2 ps at TT read 69.2 ps.
# An SRAM clock stage moved the macro clocks 29 to 32 ps at SS and cost 17 to 23 ps of hold at FF (run Z6,
# routed).
export ECO_CLOCK_SINK_SLEW = 60
export ECO_SRAM_STAGE_PS = 29
export ECO_SRAM_STAGE_HOLD_PS = 20
export ECO_SKEW_SPREAD_PS = 40
export ECO_SKEW_STAGE_PS = 35
export ECO_SLEW_MARGIN = 10
export ECO_HOLD_MARGIN = 2
