source $::env(NVC_VARIANT_TCL)
source $::env(NVC_SCAN_SWAP_TCL)
source $::env(NVC_CLOCK_GATE_TCL)
source $::env(NVC_REGISTER_PORT_REGION_TCL)
