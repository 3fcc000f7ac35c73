# ECO settings of the top, apart from top.mk so that a change here redoes the ECO alone

# Run 63's 37 input ports met logic with no buffer between (desc_data among them), so the round
# gives each such input a buffer at its pin.
TOP_ECO_ENV := ECO_PORT_BUFFERS=1

# cells whose signal nets the round routes anew, one a line (eco.tcl)
TOP_ECO_REROUTE_LIST := flow/eco/qee_top_reroute.txt
TOP_ECO_REROUTE = $(shell cat $(TOP_ECO_REROUTE_LIST))
