# Flow targets for alu_tile

# Each stage runs from the previous stage's database and is rebuilt when the
# content of its inputs changes. File dates are not used, because the build
# folder outlives the checkout. A stage's hash file lists the sha256 of its
# inputs and the hash file of the stage before it, and is only rewritten
# when that list changes.

FLOW_PROJECT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD    ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS   = $(FLOW_BUILD)/results/asap7/alu_tile/base
FLOW_REPORTS   = $(FLOW_BUILD)/reports/asap7/alu_tile/base
FLOW_LOGS      = $(FLOW_BUILD)/logs/asap7/alu_tile/base
FLOW_PYTHON   ?= $(or $(PYTHON_EXE),python3)
FLOW_THREADS  ?= 4

# ORFS with the project's settings
# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS after the
# design's settings, so the whole list goes on the command line. Synthesis
# also leaves out SLVT, which ABC would otherwise pick for over a third of
# the cells; timing repair swaps it in where a path needs it.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_MAKE      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
                 WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
                 $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL
FLOW_ORFS      = $(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_YOSYS     = $(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)'

# Inputs of each stage, relative to the project
FLOW_RTL       = $(or $(VERILOG_FILES),$(shell $(FLOW_PYTHON) $(FLOW_PROJECT)/flow/design_files.py $(FLOW_PROJECT) --relative))
YOSYS_INPUTS   = $(FLOW_RTL) flow/config.mk flow/synth.mk flow/design_files.py
SYNTH_INPUTS   = flow/alu_tile.sdc flow/parasitics.tcl
FLOORPLAN_INPUTS = flow/floorplan.mk flow/floorplan_size.tcl flow/pins.tcl flow/scan_replace.tcl \
                   flow/macro_place.tcl flow/pdn.tcl flow/check_grid.tcl flow/flow_checks.tcl
PLACE_INPUTS   = flow/place.mk flow/global_place_post.tcl flow/gate_place.tcl flow/scan_stitch.tcl flow/place_report.tcl flow/flow_checks.tcl \
                 flow/check_sdc.tcl
CTS_INPUTS     = flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_taps.tcl flow/place_ir.tcl
GRT_INPUTS     = flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl
ROUTE_INPUTS   = flow/route.mk
FINISH_INPUTS  = flow/finish.mk flow/final_post.tcl
FIX_INPUTS     = flow/fix.mk flow/fix.tcl flow/fix_route.tcl flow/fix_hold.tcl flow/fix_save.tcl

.PHONY: synth floorplan place cts grt route finish fix early check-floorplan flow-times FORCE
FORCE:

# Hash a stage's inputs
# Usage: $(call flow_hash,STAGE,FILES,PREVIOUS_HASH,SETTINGS)
# Each make writes its own temporary file and renames it, so that two makes
# in one build folder do not see each other's half-written hash.
define flow_hash
	@mkdir -p $(FLOW_BUILD)
	@new=$(FLOW_BUILD)/$(1).hash.new.$$$$$$$$; \
	{ cd $(FLOW_PROJECT) && sha256sum $(2) && cat /dev/null $(3) && echo '$(4)'; } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $(FLOW_BUILD)/$(1).hash; then \
	  rm $$new; \
	else \
	  mv $$new $(FLOW_BUILD)/$(1).hash; echo "$(1): inputs changed"; \
	fi
endef

$(FLOW_BUILD)/yosys.hash: FORCE
	$(call flow_hash,yosys,$(YOSYS_INPUTS),,$(FLOW_SYNTH_DONT_USE))

$(FLOW_BUILD)/synth.hash: $(FLOW_BUILD)/yosys.hash FORCE
	$(call flow_hash,synth,$(SYNTH_INPUTS),$<,$(FLOW_DONT_USE))

$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.hash FORCE
	$(call flow_hash,floorplan,$(FLOORPLAN_INPUTS),$<)

$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/floorplan.hash FORCE
	$(call flow_hash,place,$(PLACE_INPUTS),$<)

$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/place.hash FORCE
	$(call flow_hash,cts,$(CTS_INPUTS),$<)

$(FLOW_BUILD)/grt.hash: $(FLOW_BUILD)/cts.hash FORCE
	$(call flow_hash,grt,$(GRT_INPUTS),$<)

$(FLOW_BUILD)/route.hash: $(FLOW_BUILD)/grt.hash FORCE
	$(call flow_hash,route,$(ROUTE_INPUTS),$<)

$(FLOW_BUILD)/finish.hash: $(FLOW_BUILD)/route.hash FORCE
	$(call flow_hash,finish,$(FINISH_INPUTS),$<)

$(FLOW_BUILD)/fix.hash: $(FLOW_BUILD)/finish.hash FORCE
	$(call flow_hash,fix,$(FIX_INPUTS),$<)

# Synthesis
$(FLOW_BUILD)/yosys.done: $(FLOW_BUILD)/yosys.hash
	$(FLOW_YOSYS) do-yosys-canonicalize do-yosys
	touch $@

# Synthesized database with the constraints
# A change of the SDC or the parasitics alone does not repeat Yosys.
$(FLOW_BUILD)/synth.done: $(FLOW_BUILD)/synth.hash $(FLOW_BUILD)/yosys.done
	cp $(FLOW_PROJECT)/flow/alu_tile.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	touch $@

# Floorplan, macros, taps and power grid
$(FLOW_BUILD)/floorplan.done: $(FLOW_BUILD)/floorplan.hash $(FLOW_BUILD)/synth.done
	$(FLOW_ORFS) clean_floorplan
	$(FLOW_ORFS) do-floorplan
	touch $@

# Placement with timing repair and the constraint checks
# The repaired database replaces 3_place.odb, which the clock tree reads.
# CI sets FLOW_PLACE_REPAIR to 0 in a build folder of its own, and its checks
# then read the detailed placement without repair.
FLOW_PLACE_REPAIR ?= 1
$(FLOW_BUILD)/place.done: $(FLOW_BUILD)/place.hash $(FLOW_BUILD)/floorplan.done
	$(FLOW_ORFS) clean_place
	$(FLOW_ORFS) do-place
ifeq ($(FLOW_PLACE_REPAIR),1)
	$(FLOW_ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
else
	cp $(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_RESULTS)/3_place.odb
endif
	SIGNOFF_MODE=flow $(FLOW_ORFS) RUN_SCRIPT=$(FLOW_PROJECT)/flow/check_sdc.tcl \
	  RUN_LOG_NAME_STEM=3_7_check_sdc run
	touch $@

# Static IR drop of the placed grid, then the clock tree with its repair
$(FLOW_BUILD)/cts.done: $(FLOW_BUILD)/cts.hash $(FLOW_BUILD)/place.done
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_PROJECT)/flow/place_ir.tcl RUN_LOG_NAME_STEM=3_8_place_ir run
	$(FLOW_ORFS) clean_cts
	$(FLOW_ORFS) do-cts
	touch $@

# Global route with repair and antennas
$(FLOW_BUILD)/grt.done: $(FLOW_BUILD)/grt.hash $(FLOW_BUILD)/cts.done
	rm -f $(FLOW_RESULTS)/5_*
	$(FLOW_ORFS) do-5_1_grt
	touch $@

# Detailed route and fill cells
$(FLOW_BUILD)/route.done: $(FLOW_BUILD)/route.hash $(FLOW_BUILD)/grt.done
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Metal fill, final reports and GDS
$(FLOW_BUILD)/finish.done: $(FLOW_BUILD)/finish.hash $(FLOW_BUILD)/route.done
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds
	touch $@

# Timing fix on the routed database, with its own final report and GDS
# flow/fix.mk holds the fix stage's settings and recipe, which the ECO
# revisions use too.
include $(FLOW_PROJECT)/flow/fix.mk
$(FLOW_BUILD)/fix.done: $(FLOW_BUILD)/fix.hash $(FLOW_BUILD)/finish.done
	$(call fix_stage,base,fixed)
	touch $@

synth: $(FLOW_BUILD)/synth.done
floorplan: $(FLOW_BUILD)/floorplan.done
place: $(FLOW_BUILD)/place.done
cts: $(FLOW_BUILD)/cts.done
grt: $(FLOW_BUILD)/grt.done
route: $(FLOW_BUILD)/route.done
finish: $(FLOW_BUILD)/finish.done
fix: $(FLOW_BUILD)/fix.done

# Early sign-off on the placed database
early: place
	cd $(FLOW_PROJECT) && signoff run signoff/alu_tile.toml --early $(FLOW_RESULTS)/3_place.odb

# Floorplan and scan targets on the placed database
check-floorplan: place
	cd $(FLOW_PROJECT) && openroad -no_splash -exit -python scripts/check_floorplan.py --results $(FLOW_RESULTS)

# Run times of each stage
flow-times:
	@$(FLOW_PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(FLOW_LOGS)
