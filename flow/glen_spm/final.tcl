# SUPPLY LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report (PSM-0021), so
# they take the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NOTCH OBSTRUCTIONS
# The notch of the L outline is held by system obstructions, which the stock report's deletion of all obstructions
# before the DEF stops on (ODB-1111). The final database is written before that deletion and keeps them.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction isSystemReserved]} {
        $obstruction setIsSystemReserved 0
    }
}

source $::env(GLEN_FLOW)/net_names.tcl
rename_clashing_nets

# SUPPLY PINS OF THE TRUNKS
# global_connect skips dont_touch cells (ODB-0383), which left the trunk and return chain buffers' supply pins on
# no net in run I. Nothing is repaired after this stage, so the flag is cleared before the report connects them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
