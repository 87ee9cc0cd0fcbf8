# These settings plan the return outputs on the north edge in place of the spine outputs, so the placed
# database must fail against them.
export NORTH_PORTS = rsp_rdata*
