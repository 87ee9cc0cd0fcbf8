# The root clock buffer of one group copy is annotated with 700 ps, as a group whose tree was built against a
# far shorter insertion delay would arrive, so the latest clk_core arrival and the flat skew fail at u_group3.
read_sdf -path u_group3 [file join [file dirname [file normalize [info script]]] flat_slow_group_clock.sdf]
