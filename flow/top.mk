TOP_LEVEL := $(BUILD)/qee_top
TOP_RTL := $(shell jq -r '.files[]' design.json)
TOP_SDC := flow/sdc/qee_top.sdc
TOP_SETTINGS := $(FLOW_SETTINGS) flow/top.mk flow/scripts/platform.tcl $(TOP_SDC)

# the slice is a black box from its abstract, so its own modules stay out of
# the top's synthesis while the wrappers that both levels use stay in
WRAPPER_RTL := rtl/qee_sram_256x128.v rtl/qee_sram_256x64.v rtl/qee_clock_gate.v rtl/qee_sync.v rtl/qee_reset_sync.v
TOP_SYNTH_RTL := $(filter-out $(filter-out $(WRAPPER_RTL),$(SLICE_RTL)),$(TOP_RTL))
SLICE_VIEWS := $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_TT) $(SLICE_LIB_FF)

# sign-off times the typical corner too, so the slice also gets a typical view
export LIB_TT := $(strip $(call corner_libs,TT))

# slice chains 0 to 47 run from the top's ports through the slices; the top's
# own flops take 48 to 54 on clk and 55 on ring_clk
TOP_SCAN_CHAINS := clk 48 49 50 51 52 53 54 55 ring_clk 56

# the top maps without the slice's AND-OR cells that the detailed router cannot reach
TOP_DONT_USE := $(SLICE_DONT_USE)

# The top's stages through detailed route read the slice views in the folder TOP_ROUTE_SLICE_VIEWS
# when it is given (qee_slice.lef and the three Liberty views), and its ECO and finish read the views
# of SLICE_ABSTRACT_STAGE. A top placed and routed on trial views, while the slice is built again, is
# then repaired and finished on the finished slice's views without placing and routing it again.
# The LEF is read once, at the floorplan, so both folders must hold the same abstract.
ifeq ($(TOP_ROUTE_SLICE_VIEWS),)
ROUTE_SLICE_LEF := $(SLICE_LEF)
ROUTE_SLICE_LIB_SS := $(SLICE_LIB_SS)
ROUTE_SLICE_LIB_FF := $(SLICE_LIB_FF)
ROUTE_SLICE_LIB_TT := $(SLICE_LIB_TT)
else
ROUTE_SLICE_LEF := $(TOP_ROUTE_SLICE_VIEWS)/qee_slice.lef
ROUTE_SLICE_LIB_SS := $(TOP_ROUTE_SLICE_VIEWS)/qee_slice_ss.lib
ROUTE_SLICE_LIB_FF := $(TOP_ROUTE_SLICE_VIEWS)/qee_slice_ff.lib
ROUTE_SLICE_LIB_TT := $(TOP_ROUTE_SLICE_VIEWS)/qee_slice_tt.lib
endif
ROUTE_SLICE_VIEWS := $(ROUTE_SLICE_LEF) $(ROUTE_SLICE_LIB_SS) $(ROUTE_SLICE_LIB_TT) $(ROUTE_SLICE_LIB_FF)

top_level_env := LEVEL=qee_top LEVEL_DIR=$(TOP_LEVEL) SDC_FILE=$(TOP_SDC) \
    ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 DONT_USE="$(TOP_DONT_USE)"
top_route_env := $(top_level_env) LIB_SS="$(LIB_SS) $(ROUTE_SLICE_LIB_SS)" LIB_FF="$(LIB_FF) $(ROUTE_SLICE_LIB_FF)" \
    MACRO_LEFS="$(MACRO_LEFS) $(ROUTE_SLICE_LEF)"
top_env := $(top_level_env) LIB_SS="$(LIB_SS) $(SLICE_LIB_SS)" LIB_FF="$(LIB_FF) $(SLICE_LIB_FF)" \
    MACRO_LEFS="$(MACRO_LEFS) $(SLICE_LEF)"

.PHONY: top-synth top-floorplan top-pdn top-place top-clean
top-synth: $(TOP_LEVEL)/synth.v
top-floorplan: $(TOP_LEVEL)/1_floorplan.odb
top-pdn: $(TOP_LEVEL)/2_pdn.odb
top-place: $(TOP_LEVEL)/3_place.odb

top-clean:
	rm -rf $(TOP_LEVEL)

# synthesis
$(TOP_LEVEL)/synth.stamp: $(ROUTE_SLICE_LIB_SS) FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) flow/top.mk design.json $(TOP_SYNTH_RTL) flow/scripts/synth.tcl $(ROUTE_SLICE_LIB_SS)

$(TOP_LEVEL)/synth.v: $(TOP_LEVEL)/synth.stamp
	LEVEL=qee_top LEVEL_DIR=$(TOP_LEVEL) TOP=qee_top RTL_FILES="$(TOP_SYNTH_RTL)" DONT_USE="$(TOP_DONT_USE)" \
	    MACRO_LIBS="$(MACRO_LIBS) $(ROUTE_SLICE_LIB_SS)" \
	    $(YOSYS) -l $(TOP_LEVEL)/synth.log -c flow/scripts/synth.tcl

# floorplan with slices, macros, taps and pins
$(TOP_LEVEL)/floorplan.stamp: $(ROUTE_SLICE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/top_floorplan.tcl $(ROUTE_SLICE_VIEWS)

$(TOP_LEVEL)/1_floorplan.odb: $(TOP_LEVEL)/synth.v $(TOP_LEVEL)/floorplan.stamp
	$(top_route_env) $(OPENROAD) -log $(TOP_LEVEL)/1_floorplan.log flow/scripts/top_floorplan.tcl

# power grid
$(TOP_LEVEL)/pdn.stamp: FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/top_pdn.tcl

$(TOP_LEVEL)/2_pdn.odb: $(TOP_LEVEL)/1_floorplan.odb $(TOP_LEVEL)/pdn.stamp
	$(top_route_env) $(OPENROAD) -log $(TOP_LEVEL)/2_pdn.log flow/scripts/top_pdn.tcl

# scan, placement and repair
$(TOP_LEVEL)/place.stamp: FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/place.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl

$(TOP_LEVEL)/3_place.odb: $(TOP_LEVEL)/2_pdn.odb $(TOP_LEVEL)/place.stamp
	$(top_route_env) SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_RETURN=1 PLACE_DENSITY=0.60 \
	    $(OPENROAD) -log $(TOP_LEVEL)/3_place.log flow/scripts/place.tcl

# floorplan and scan targets of each level
.PHONY: check-floorplan-slice check-floorplan-top
check-floorplan-slice: $(SLICE)/3_place.odb
	$(slice_env) DB=$< $(OPENROAD) -log $(SLICE)/check_floorplan.log flow/scripts/check_floorplan.tcl

check-floorplan-top: $(TOP_LEVEL)/3_place.odb $(SLICE)/3_place.odb
	$(top_route_env) DB=$< $(OPENROAD) -log $(TOP_LEVEL)/check_floorplan.log flow/scripts/check_floorplan.tcl

# views that the top's sign-off reads
# The fakeram views keep the kit's timing with energy and leakage set to zero,
# so that power.macro_mw alone carries each macro's full-load power.
TOP_POWER_VIEWS := $(TOP_LEVEL)/views/fakeram_256x128.lib $(TOP_LEVEL)/views/fakeram_256x64.lib

.PHONY: top-views
top-views: $(TOP_POWER_VIEWS) $(SLICE_VIEWS)

$(TOP_LEVEL)/views/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed -E -e '/(rise|fall)_power\(/,/\}/s/values \(.*\)/values ("0, 0")/' \
	    -e 's/cell_leakage_power : [0-9.]+/cell_leakage_power : 0/' $< > $@

# clock tree, with the SRAMs' clock pins hung about 30 ps ahead of the registers' mean
.PHONY: top-cts top-grt top-route top-eco top-final top-gds

# The tree brings the top's registers to the slices' registers, whose latency only the routed
# slice's views carry, so these stages refuse the placed slice's views before anything is built.
# Through detailed route the views may also be given by TOP_ROUTE_SLICE_VIEWS; the ECO and finish
# always read those of SLICE_ABSTRACT_STAGE.
TOP_ROUTE_GOALS := top-cts top-grt top-route $(addprefix $(TOP_LEVEL)/,4_cts.odb 5_1_grt.odb 5_2_route.odb)
TOP_FINISH_GOALS := top-eco top-final top-gds $(addprefix $(TOP_LEVEL)/,5_3_eco.odb 6_final.odb 6_final.gds)
ifneq ($(filter $(TOP_ROUTE_GOALS) $(TOP_FINISH_GOALS),$(MAKECMDGOALS)),)
ifeq ($(filter final committed,$(SLICE_ABSTRACT_STAGE))$(TOP_ROUTE_SLICE_VIEWS),)
$(error the top's clock tree and later stages need the routed slice's views: add SLICE_ABSTRACT_STAGE=final or committed)
endif
endif
ifneq ($(filter $(TOP_FINISH_GOALS),$(MAKECMDGOALS)),)
ifeq ($(filter final committed,$(SLICE_ABSTRACT_STAGE)),)
$(error the top's ECO and finish need the finished slice's views: add SLICE_ABSTRACT_STAGE=final or committed)
endif
endif
top-cts: $(TOP_LEVEL)/4_cts.odb
top-grt: $(TOP_LEVEL)/5_1_grt.odb
top-route: $(TOP_LEVEL)/5_2_route.odb
top-eco: $(TOP_LEVEL)/5_3_eco.odb
top-final: $(TOP_LEVEL)/6_final.odb $(TOP_LEVEL)/6_final.gds
top-gds: $(TOP_LEVEL)/6_final.gds

$(TOP_LEVEL)/cts.stamp: FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/cts.tcl flow/scripts/top_slice_clocks.tcl flow/scripts/scan_reorder.tcl flow/scripts/clock_repair.tcl

$(TOP_LEVEL)/4_cts.odb: $(TOP_LEVEL)/3_place.odb $(TOP_LEVEL)/cts.stamp
	$(top_route_env) MACRO_CLOCK_LEAD=30 MACRO_TAP_DISTANCE=80 SCAN_REORDER=1 SCAN_PORT_BUFFER=BUFx2_ASAP7_75t_R \
	    $(OPENROAD) -log $(TOP_LEVEL)/4_cts.log flow/scripts/cts.tcl

# global route
# Over the slices M7 is the only signal layer, so it keeps less in reserve than the layers below.
# The full routes weigh each layer's resistance, which takes the long nets to the upper slices
# onto M6 and M7 (flow/scripts/grt.tcl). M7 is the global router's top layer unless M8 stands
# above it as a guard without capacity, and as its top layer M7 had no capacity over the slices,
# so every net to an upper slice went up the spine (top run 66: 839 gcells of overflow there).
$(TOP_LEVEL)/grt.stamp: FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/grt.tcl

$(TOP_LEVEL)/5_1_grt.odb: $(TOP_LEVEL)/4_cts.odb $(TOP_LEVEL)/grt.stamp
	$(top_route_env) LAYER_ADJUSTMENTS="M2-M6 0.25 M7 0.10" GRT_RESISTANCE_AWARE=1 GRT_GUARD_LAYER=M8 \
	    $(OPENROAD) -log $(TOP_LEVEL)/5_1_grt.log flow/scripts/grt.tcl

# detailed route
$(TOP_LEVEL)/route.stamp: FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/route.tcl

# Run 63 reached 2 markers at its eighth pass, at two wheel SRAMs' pin edge, which the passes up to
# the twentieth did not clear, so the route stops there.
$(TOP_LEVEL)/5_2_route.odb: $(TOP_LEVEL)/5_1_grt.odb $(TOP_LEVEL)/route.stamp
	$(top_route_env) ROUTE_ITERATIONS=20 $(OPENROAD) -log $(TOP_LEVEL)/5_2_route.log flow/scripts/route.tcl

# timing repair on the routed database
include flow/eco/qee_top.mk

$(TOP_LEVEL)/eco.stamp: $(SLICE_LIB_SS) $(SLICE_LIB_FF) FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/eco.tcl flow/scripts/eco_retry.sh flow/scripts/clock_repair.tcl flow/eco/qee_top.mk \
	    $(TOP_ECO_REROUTE_LIST) $(SLICE_LIB_SS) $(SLICE_LIB_FF)

$(TOP_LEVEL)/extract.stamp: FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/extract.tcl

$(TOP_LEVEL)/5_2_route.spef: $(TOP_LEVEL)/5_2_route.odb $(TOP_LEVEL)/extract.stamp
	$(top_route_env) $(OPENROAD) -log $(TOP_LEVEL)/5_2_extract.log flow/scripts/extract.tcl

$(TOP_LEVEL)/5_3_eco.odb: $(TOP_LEVEL)/5_2_route.odb $(TOP_LEVEL)/5_2_route.spef $(TOP_LEVEL)/eco.stamp
	$(top_env) $(TOP_ECO_ENV) ECO_REROUTE_INSTS='$(TOP_ECO_REROUTE)' flow/scripts/eco_retry.sh $(TOP_LEVEL) 5_3_eco \
	    $(OPENROAD) -log $(TOP_LEVEL)/5_3_eco.log flow/scripts/eco.tcl

# fill, netlist, extraction and reports
$(TOP_LEVEL)/finish.stamp: $(SLICE_LIB_SS) $(SLICE_LIB_FF) FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/finish.tcl $(SLICE_LIB_SS) $(SLICE_LIB_FF)

$(TOP_LEVEL)/6_final.odb: $(TOP_LEVEL)/5_3_eco.odb $(TOP_LEVEL)/finish.stamp
	$(top_env) $(OPENROAD) -log $(TOP_LEVEL)/6_final.log flow/scripts/finish.tcl

$(TOP_LEVEL)/6_final.spef $(TOP_LEVEL)/6_final.def: $(TOP_LEVEL)/6_final.odb

# GDS, with the slices' own layout from their GDS
$(TOP_LEVEL)/stream.stamp: FORCE
	@$(STAMP) $@ $(TOP_SETTINGS) flow/scripts/stream.py

$(TOP_LEVEL)/6_final.gds: $(TOP_LEVEL)/6_final.def $(SLICE)/6_final.gds $(TOP_LEVEL)/stream.stamp
	$(top_env) CELL_GDS="$(CELL_GDS) $(SLICE)/6_final.gds" \
	    $(PYTHON) flow/scripts/stream.py > $(TOP_LEVEL)/6_final_gds.log
