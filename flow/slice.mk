SLICE := $(BUILD)/qee_slice
SLICE_RTL := $(call design_files,qee_slice)
SLICE_SDC := flow/sdc/qee_slice.sdc
SLICE_SETTINGS := $(FLOW_SETTINGS) flow/slice.mk flow/scripts/platform.tcl $(SLICE_SDC)

# views of the slice for the top
SLICE_LEF := $(SLICE)/abstract/qee_slice.lef
SLICE_LIB_SS := $(SLICE)/abstract/qee_slice_ss.lib
SLICE_LIB_FF := $(SLICE)/abstract/qee_slice_ff.lib
SLICE_ABSTRACT_SOURCE := $(SLICE)/3_place.odb

slice_env := LEVEL=qee_slice LEVEL_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-abstract slice-clean
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/1_floorplan.odb
slice-pdn: $(SLICE)/2_pdn.odb
slice-place: $(SLICE)/3_place.odb
slice-abstract: $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF)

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

# abstract for the top, one session a view
$(SLICE)/abstract.stamp: FORCE
	@$(STAMP) $@ $(SLICE_SETTINGS) flow/scripts/abstract.tcl

$(SLICE)/abstract/qee_slice.lef: $(SLICE_ABSTRACT_SOURCE) $(SLICE)/abstract.stamp
	$(slice_env) SOURCE_DB=$< VIEW=lef $(OPENROAD) -log $(SLICE)/abstract_lef.log flow/scripts/abstract.tcl

$(SLICE)/abstract/qee_slice_%.lib: $(SLICE_ABSTRACT_SOURCE) $(SLICE)/abstract.stamp
	$(slice_env) SOURCE_DB=$< VIEW=$* $(OPENROAD) -log $(SLICE)/abstract_$*.log flow/scripts/abstract.tcl
