SLICE := $(BUILD)/qee_slice
SLICE_RTL := $(call design_files,qee_slice)
SLICE_SDC := flow/sdc/qee_slice.sdc
SLICE_SETTINGS := $(FLOW_SETTINGS) flow/slice.mk flow/scripts/platform.tcl $(SLICE_SDC)

# views of the slice for the top
# The views come from the placed slice by default, which is as far as CI builds it, and from the
# routed one with its extracted wires when SLICE_ABSTRACT_STAGE is final. With committed, they come
# from the copies of a finished slice's views in flow/views/qee_slice (slice-views-save), so that the
# top's tree and later stages can run while the slice is built again for its GDS and netlist.
SLICE_ABSTRACT_STAGE ?= place
SLICE_VIEW_DIR := flow/views/qee_slice
SLICE_SAVED_VIEWS := $(addprefix $(SLICE_VIEW_DIR)/,qee_slice.lef qee_slice_ss.lib qee_slice_tt.lib qee_slice_ff.lib)
ifeq ($(SLICE_ABSTRACT_STAGE),committed)
SLICE_LEF := $(SLICE_VIEW_DIR)/qee_slice.lef
SLICE_LIB_SS := $(SLICE_VIEW_DIR)/qee_slice_ss.lib
SLICE_LIB_FF := $(SLICE_VIEW_DIR)/qee_slice_ff.lib
SLICE_LIB_TT := $(SLICE_VIEW_DIR)/qee_slice_tt.lib
SLICE_ABSTRACT_SOURCE := $(SLICE)/6_final.odb
SLICE_ABSTRACT_SPEF := $(SLICE)/6_final.spef
else
SLICE_LEF := $(SLICE)/abstract/qee_slice.lef
SLICE_LIB_SS := $(SLICE)/abstract/qee_slice_ss.lib
SLICE_LIB_FF := $(SLICE)/abstract/qee_slice_ff.lib
SLICE_LIB_TT := $(SLICE)/abstract/qee_slice_tt.lib
ifeq ($(SLICE_ABSTRACT_STAGE),final)
SLICE_ABSTRACT_SOURCE := $(SLICE)/6_final.odb
SLICE_ABSTRACT_SPEF := $(SLICE)/6_final.spef
else ifeq ($(SLICE_ABSTRACT_STAGE),place)
SLICE_ABSTRACT_SOURCE := $(SLICE)/3_place.odb
SLICE_ABSTRACT_SPEF :=
else
$(error SLICE_ABSTRACT_STAGE is place, final or committed, not $(SLICE_ABSTRACT_STAGE))
endif
endif

# The detailed router cannot reach the M1 pins of these AND-OR cells without an end-of-line conflict
# between the cell's own access stubs. They held 0.3 to 0.9 markers a cell through every pass (a
# scan flop 0.05), so the slice maps without them.
SLICE_DONT_USE := $(DONT_USE) AO221x1_ASAP7_* AO221x2_ASAP7_* AO32x1_ASAP7_*

slice_env := LEVEL=qee_slice LEVEL_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
    DONT_USE="$(SLICE_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-cts slice-grt slice-route slice-eco slice-final
.PHONY: slice-gds slice-abstract slice-clean
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/1_floorplan.odb
slice-pdn: $(SLICE)/2_pdn.odb
slice-place: $(SLICE)/3_place.odb
slice-cts: $(SLICE)/4_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_2_route.odb
slice-eco: $(SLICE)/5_3_eco.odb
slice-final: $(SLICE)/6_final.odb $(SLICE)/6_final.gds
slice-gds: $(SLICE)/6_final.gds
slice-abstract: $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)

slice-clean:
	rm -rf $(SLICE)

# synthesis
$(SLICE)/synth.stamp: FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) flow/slice.mk designs/qee_slice.json $(SLICE_RTL) flow/scripts/synth.tcl

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(slice_env) TOP=qee_slice RTL_FILES="$(SLICE_RTL)" $(YOSYS) -l $(SLICE)/synth.log -c flow/scripts/synth.tcl

# floorplan with macros, pins and taps
$(SLICE)/floorplan.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/slice_floorplan.tcl

$(SLICE)/1_floorplan.odb: $(SLICE)/synth.v $(SLICE)/floorplan.stamp
	$(slice_env) $(OPENROAD) -log $(SLICE)/1_floorplan.log flow/scripts/slice_floorplan.tcl

# power grid
$(SLICE)/pdn.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/slice_pdn.tcl

$(SLICE)/2_pdn.odb: $(SLICE)/1_floorplan.odb $(SLICE)/pdn.stamp
	$(slice_env) $(OPENROAD) -log $(SLICE)/2_pdn.log flow/scripts/slice_pdn.tcl

# scan, placement and repair
$(SLICE)/place.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/place.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl \
	    flow/scripts/check_constraints.tcl

$(SLICE)/3_place.odb: $(SLICE)/2_pdn.odb $(SLICE)/place.stamp
	$(slice_env) SCAN_CHAINS=clk PLACE_DENSITY=0.60 \
	    $(OPENROAD) -log $(SLICE)/3_place.log flow/scripts/place.tcl
	$(slice_env) CHECK_DB=$@ $(OPENROAD) -log $(SLICE)/3_place_check.log flow/scripts/check_constraints.tcl

# clock tree from a buffer beside the clk pin, with the SRAMs' clock pins hung about 30 ps ahead of the
# registers' mean. A fakeram's clock pin sits at the north end of its pin edge, and in the grown slice
# bank 0's limit macro lies more than 100 um from every tree buffer, so the search reaches 160 um.
$(SLICE)/cts.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl flow/scripts/clock_repair.tcl

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(SLICE)/cts.stamp
	$(slice_env) MACRO_CLOCK_LEAD=30 MACRO_TAP_DISTANCE=160 SCAN_REORDER=1 CLOCK_PORT_BUFFER=BUFx12f_ASAP7_75t_L \
	    SCAN_PORT_BUFFER=BUFx2_ASAP7_75t_R \
	    $(OPENROAD) -log $(SLICE)/4_cts.log flow/scripts/cts.tcl

# global route, with no reserve on M5 and M6, the only layers free above the SRAMs
$(SLICE)/grt.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/grt.tcl

$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb $(SLICE)/grt.stamp
	$(slice_env) LAYER_ADJUSTMENTS="M2 0.35 M3 0.25 M4 0.15 M5-M6 0" \
	    $(OPENROAD) -log $(SLICE)/5_1_grt.log flow/scripts/grt.tcl

# detailed route
$(SLICE)/route.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/route.tcl

$(SLICE)/5_2_route.odb: $(SLICE)/5_1_grt.odb $(SLICE)/route.stamp
	$(slice_env) $(OPENROAD) -log $(SLICE)/5_2_route.log flow/scripts/route.tcl

# timing repair on the routed database
$(SLICE)/eco.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/eco.tcl flow/scripts/eco_retry.sh flow/scripts/clock_repair.tcl \
	    $(SLICE_ECO_REROUTE_LIST)

$(SLICE)/extract.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/extract.tcl

$(SLICE)/5_2_route.spef: $(SLICE)/5_2_route.odb $(SLICE)/extract.stamp
	$(slice_env) $(OPENROAD) -log $(SLICE)/5_2_extract.log flow/scripts/extract.tcl

# Cells whose signal nets the first round routes anew (eco.tcl), one a line, kept in a file of
# their own so that a new name redoes the ECO alone. Run 54's first round stopped on DRT-1231 at
# the first flop's SI pin, twice, while its nets kept their wires. Run 64, a rebuild of run 54 whose
# routed slice read -22.8 ps at SS against run 54's -22.0 ps, stopped the same way at the SE pins
# of the other two.
SLICE_ECO_REROUTE_LIST := flow/eco/qee_slice_reroute.txt
SLICE_ECO_REROUTE = $(shell cat $(SLICE_ECO_REROUTE_LIST))

$(SLICE)/5_3_eco.odb: $(SLICE)/5_2_route.odb $(SLICE)/5_2_route.spef $(SLICE)/eco.stamp
	$(slice_env) ECO_REROUTE_INSTS='$(SLICE_ECO_REROUTE)' flow/scripts/eco_retry.sh $(SLICE) 5_3_eco \
	    $(OPENROAD) -log $(SLICE)/5_3_eco.log flow/scripts/eco.tcl

# A second round on the first round's extraction, with its settings in a file of their own.
include flow/eco/qee_slice.mk

$(SLICE)/eco2.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/eco.tcl flow/scripts/eco_retry.sh flow/scripts/clock_repair.tcl \
	    flow/eco/qee_slice.mk

$(SLICE)/5_4_eco.odb: $(SLICE)/5_3_eco.odb $(SLICE)/eco2.stamp
	$(slice_env) ECO_SOURCE=5_3_eco ECO_TARGET=5_4_eco $(SLICE_ECO2_ENV) \
	    flow/scripts/eco_retry.sh $(SLICE) 5_4_eco $(OPENROAD) -log $(SLICE)/5_4_eco.log flow/scripts/eco.tcl

# fill, netlist, extraction and reports
$(SLICE)/finish.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/finish.tcl

$(SLICE)/6_final.odb: $(SLICE)/5_4_eco.odb $(SLICE)/finish.stamp
	$(slice_env) FINISH_SOURCE=5_4_eco $(OPENROAD) -log $(SLICE)/6_final.log flow/scripts/finish.tcl

$(SLICE)/6_final.spef $(SLICE)/6_final.def: $(SLICE)/6_final.odb

# GDS, with the kit's cell layouts
$(SLICE)/stream.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/stream.py

$(SLICE)/6_final.gds: $(SLICE)/6_final.def $(SLICE)/stream.stamp
	$(slice_env) $(PYTHON) flow/scripts/stream.py > $(SLICE)/6_final_gds.log

# abstract for the top, one session a view
$(SLICE)/abstract.stamp: $(SLICE_ABSTRACT_SOURCE) FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/abstract.tcl $(SLICE_ABSTRACT_SOURCE)

$(SLICE)/abstract/qee_slice.lef: $(SLICE_ABSTRACT_SOURCE) $(SLICE)/abstract.stamp
	$(slice_env) SOURCE_DB=$< VIEW=lef $(OPENROAD) -log $(SLICE)/abstract_lef.log flow/scripts/abstract.tcl

$(SLICE)/abstract/qee_slice_%.lib: $(SLICE_ABSTRACT_SOURCE) $(SLICE)/abstract.stamp
	$(slice_env) SOURCE_DB=$< SOURCE_SPEF=$(SLICE_ABSTRACT_SPEF) VIEW=$* \
	    $(OPENROAD) -log $(SLICE)/abstract_$*.log flow/scripts/abstract.tcl

# The finished slice's views, written as above, are saved into the tree with a line that names
# their generator and source (flow/scripts/slice_views.sh), and compared with a rebuilt slice's.
SLICE_BUILT_VIEWS := $(addprefix $(SLICE)/abstract/,qee_slice.lef qee_slice_ss.lib qee_slice_tt.lib qee_slice_ff.lib)
.PHONY: slice-views-save check-slice-views
slice-views-save:
	flow/scripts/slice_views.sh save "$(SLICE_VIEW_SOURCE)" $(SLICE)/abstract $(SLICE_VIEW_DIR)

check-slice-views:
	flow/scripts/slice_views.sh check "" $(SLICE)/abstract $(SLICE_VIEW_DIR)
