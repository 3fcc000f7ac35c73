# ECO settings of the top, apart from top.mk so that a change here redoes the ECO alone

# Run 63's 37 input ports met logic with no buffer between (desc_data among them), so the round
# gives each such input a buffer at its pin. The incremental global route keeps the global route
# stage's guard layer above M7 (top.mk).
TOP_ECO_ENV := ECO_PORT_BUFFERS=1 GRT_GUARD_LAYER=M8

# cells whose signal nets the round routes anew, one a line (eco.tcl)
TOP_ECO_REROUTE_LIST := flow/eco/qee_top_reroute.txt
TOP_ECO_REROUTE = $(shell cat $(TOP_ECO_REROUTE_LIST))
