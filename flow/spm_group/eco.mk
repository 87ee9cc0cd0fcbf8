# ECO ON THE ROUTED DATABASE
# The flavour swaps keep 5 ps of setup for the difference between this extraction and sign-off's. The
# repair after them works at no margin (flow/spm_group/eco.tcl).
export ECO_SETUP_MARGIN = 5
