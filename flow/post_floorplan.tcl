source $::env(NVC_SCAN_SWAP_TCL)
source $::env(NVC_CLOCK_GATE_TCL)
