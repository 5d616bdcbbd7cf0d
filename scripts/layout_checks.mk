# Layout checks of the routed tile

LAYOUT_BUILD     = $(FLOW_PROJECT)/build/layoutchecks
LAYOUT_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
LAYOUT_SPEF     ?= $(wildcard $(basename $(LAYOUT_DATABASE)).spef)

.PHONY: check-layout clock-report ex5-reserve check-regrid

# Vt mix, utilization, pins and scan chains
check-layout:
	cd $(FLOW_PROJECT) && openroad -no_splash -exit -python scripts/check_layout.py \
	  --odb $(abspath $(LAYOUT_DATABASE)) --synth $(FLOW_RESULTS)/1_synth.odb

# Clock tree at the slow and fast corners, or at CORNER alone
# Each corner runs in its own session through the flow's run target, which
# sets the corner's Liberty files and writes the log under LAYOUT_BUILD.
clock-report:
	@for corner in $(or $(CORNER),slow fast); do \
	  $(FLOW_MAKE) WORK_HOME=$(LAYOUT_BUILD) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_$$corner CLOCK_CORNER=$$corner \
	    CLOCK_DATABASE=$(abspath $(LAYOUT_DATABASE)) CLOCK_SPEF=$(abspath $(LAYOUT_SPEF)) run || exit 1; \
	done

# Setup slack of the write-back paths at SS, against the reserve that the
# rounding change needs (doc/spec.rst, Pipeline)
ex5-reserve:
	$(FLOW_MAKE) WORK_HOME=$(LAYOUT_BUILD) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/ex5_reserve.tcl \
	  RUN_LOG_NAME_STEM=ex5_reserve RESERVE_DATABASE=$(abspath $(LAYOUT_DATABASE)) \
	  RESERVE_SPEF=$(abspath $(LAYOUT_SPEF)) RESERVE_PS=100 run

# Router's check on moved gcell grids (flow/check_regrid.tcl), on a box with
# worker-edge markers and then with a short laid across it
REGRID_BOX ?= 20 100 40 120
check-regrid:
	@for short in 0 1; do \
	  $(FLOW_MAKE) WORK_HOME=$(LAYOUT_BUILD) RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_regrid_test.tcl \
	    RUN_LOG_NAME_STEM=check_regrid_$$short REGRID_DATABASE=$(abspath $(LAYOUT_DATABASE)) \
	    REGRID_BOX="$(REGRID_BOX)" REGRID_SHORT=$$short REGRID_FOLDER=$(LAYOUT_BUILD)/check_regrid_$$short run || exit 1; \
	done
