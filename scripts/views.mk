# Hand-off views of the routed tile

# VIEWS_REVISION names the revision: fixed (the base), eco_a or eco_b
VIEWS_REVISION ?= fixed
# Sign-off configuration of the revision: each written mode's constraints come
# from the SDC files that the configuration names for that mode
VIEWS_CONFIG    = signoff/$(if $(filter fixed,$(VIEWS_REVISION)),alu_tile,alu_tile_$(VIEWS_REVISION)).toml
VIEWS_BUILD     = $(FLOW_PROJECT)/build/views/$(VIEWS_REVISION)
VIEWS_WORK      = $(VIEWS_BUILD)/work
VIEWS_DATABASE ?= $(FLOW_BUILD)/results/asap7/alu_tile/$(VIEWS_REVISION)/6_final.odb
VIEWS_ODB       = $(abspath $(VIEWS_DATABASE))
VIEWS_GDS       = $(basename $(VIEWS_ODB)).gds
VIEWS_FLOW_SPEF = $(basename $(VIEWS_ODB)).spef
VIEWS_ABSTRACT  = alu_tile.lef alu_tile_func.sdc alu_tile_shift.sdc alu_tile_slow.lib alu_tile_typ.lib alu_tile_fast.lib
VIEWS_FILES     = alu_tile.gds alu_tile.spef alu_tile.v $(VIEWS_ABSTRACT)

# Run one step of flow/views.tcl in its own session
# Usage: $(call views_step,STEP,LOG_NAME,SETTINGS)
views_step = $(FLOW_MAKE) WORK_HOME=$(VIEWS_WORK) RUN_SCRIPT=$(FLOW_PROJECT)/flow/views.tcl \
             RUN_LOG_NAME_STEM=views_$(2) VIEWS_STEP=$(1) VIEWS_REVISION=$(VIEWS_REVISION) VIEWS_DATABASE=$(VIEWS_ODB) \
             VIEWS_DIR=$(VIEWS_BUILD) $(3) run

.PHONY: views views-all views-update

# GDS, SPEF, abstract, netlist, constraints by mode and models by corner
# The old views are removed first, so that a failed step cannot leave one
# from an earlier database behind. The models and the constraints are timed
# with the SPEF that is handed off.
views:
	@echo "views: hand-off views of $(VIEWS_ODB) into $(VIEWS_BUILD)"
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(addprefix $(VIEWS_BUILD)/,$(VIEWS_FILES))
	@date +%s > $(VIEWS_WORK)/start
	@test -f $(VIEWS_ODB) || { echo "views: FAIL, missing database $(VIEWS_ODB)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: FAIL, missing GDS $(VIEWS_GDS), which the flow writes beside the database"; exit 1; }
	@test ! $(VIEWS_GDS) -ot $(VIEWS_ODB) || { echo "views: FAIL, $(VIEWS_GDS) is older than the database"; exit 1; }
	@echo "views: copying $(VIEWS_GDS)"
	@cp $(VIEWS_GDS) $(VIEWS_BUILD)/alu_tile.gds
	@if [ -f $(VIEWS_FLOW_SPEF) ]; then \
	  echo "views: copying the flow's extraction $(VIEWS_FLOW_SPEF)"; \
	  test ! $(VIEWS_FLOW_SPEF) -ot $(VIEWS_ODB) || { echo "views: FAIL, $(VIEWS_FLOW_SPEF) is older than the database"; exit 1; }; \
	  cp $(VIEWS_FLOW_SPEF) $(VIEWS_BUILD)/alu_tile.spef; \
	else \
	  echo "views: no $(VIEWS_FLOW_SPEF), so the database is extracted"; \
	  $(call views_step,parasitics,parasitics); \
	fi
	@$(call views_step,layout,layout)
	@for mode in func shift; do \
	  sdc=$$($(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/mode_sdc.py $(FLOW_PROJECT)/$(VIEWS_CONFIG) $$mode) || exit 1; \
	  echo "views: $$mode mode from $$sdc ($(VIEWS_CONFIG))"; \
	  $(call views_step,constraints,constraints_$$mode,VIEWS_MODE=$$mode VIEWS_SDC="$$sdc" \
	    VIEWS_SPEF=$(VIEWS_BUILD)/alu_tile.spef) || exit 1; \
	done
	@for corner in slow typ fast; do \
	  $(call views_step,model,model_$$corner,VIEWS_CORNER=$$corner \
	    VIEWS_SPEF=$(VIEWS_BUILD)/alu_tile.spef) || exit 1; \
	done
	@missing=0; \
	for file in $(VIEWS_FILES); do \
	  if [ -s $(VIEWS_BUILD)/$$file ]; then \
	    echo "views: $$file, $$(stat -c %s $(VIEWS_BUILD)/$$file) bytes"; \
	  else \
	    echo "views: FAIL, $$file is missing or empty"; missing=1; \
	  fi; \
	done; \
	echo "views: $$(( $$(date +%s) - $$(cat $(VIEWS_WORK)/start) )) s in all"; \
	exit $$missing

# Views of the base and of both revisions, each into build/views/REVISION
views-all:
	@for revision in fixed eco_a eco_b; do \
	  $(MAKE) --no-print-directory views VIEWS_REVISION=$$revision || exit 1; \
	done

# Copy one revision's abstract views into views/REVISION for commit
# GDS, SPEF and netlist stay in the build folder. The sign-off's rebuilt
# check holds the copies to the next make views of the same revision.
VIEWS_KEPT = $(FLOW_PROJECT)/views/$(VIEWS_REVISION)
views-update:
	@for file in $(VIEWS_ABSTRACT); do \
	  test -s $(VIEWS_BUILD)/$$file || { echo "views-update: FAIL, missing $(VIEWS_BUILD)/$$file (make views VIEWS_REVISION=$(VIEWS_REVISION) writes it)"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_KEPT)
	@for file in $(VIEWS_ABSTRACT); do \
	  echo "views-update: copying $$file into views/$(VIEWS_REVISION)"; \
	  cp $(VIEWS_BUILD)/$$file $(VIEWS_KEPT)/$$file || exit 1; \
	done
