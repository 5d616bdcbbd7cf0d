# Timing fix on a routed database
#
# The fix repairs on the extracted wires and routes only the changed nets
# again, in a session of its own in which every other routed net is held as
# special wiring. Markers that remain after the router's third pass lie
# against held wires. A second round with those nets released stopped on
# DRT-0218 (guide not connected) for the changed nets, so one round is run.
export FIX_ROUTE_END_ITERATION = 3
export FIX_ROUTE_ROUNDS        = 1
export FIX_SLEW_MARGIN         = 10

ALU_RESULTS = $(FLOW_BUILD)/results/asap7/alu_tile

# Fix variant $(1)'s 6_final database into variant $(2)
# fix.tcl repairs and legalizes. When no cell changed, it leaves a marker,
# and the parent's final files become the variant's. Otherwise fix_route.tcl
# routes the changed nets, fix_save.tcl copies their wires into the patched
# database, and the final report and GDS are made again.
define fix_stage
	mkdir -p $(ALU_RESULTS)/$(2)
	rm -f $(ALU_RESULTS)/$(2)/6_* $(ALU_RESULTS)/$(2)/7_* $(ALU_RESULTS)/$(2)/unchanged
	$(FLOW_ORFS) FLOW_VARIANT=$(1) RUN_SCRIPT=$(FLOW_PROJECT)/flow/fix.tcl RUN_LOG_NAME_STEM=7_fix \
	  FIX_RESULTS_DIR=$(ALU_RESULTS)/$(2) run
	if [ -f $(ALU_RESULTS)/$(2)/unchanged ]; then \
	  cp $(ALU_RESULTS)/$(1)/6_final.odb $(ALU_RESULTS)/$(1)/6_final.gds $(ALU_RESULTS)/$(1)/6_final.spef \
	    $(ALU_RESULTS)/$(1)/6_final.v $(ALU_RESULTS)/$(1)/6_final.sdc $(ALU_RESULTS)/$(2)/; \
	else \
	  $(FLOW_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(FLOW_PROJECT)/flow/fix_route.tcl RUN_LOG_NAME_STEM=7_fix_route \
	    FIX_RESULTS_DIR=$(ALU_RESULTS)/$(2) run && \
	  $(FLOW_ORFS) FLOW_VARIANT=$(2) RUN_SCRIPT=$(FLOW_PROJECT)/flow/fix_save.tcl RUN_LOG_NAME_STEM=7_fix_save \
	    FIX_RESULTS_DIR=$(ALU_RESULTS)/$(2) run && \
	  cp $(ALU_RESULTS)/$(2)/6_1_fill.sdc $(ALU_RESULTS)/$(2)/6_final.sdc && \
	  $(FLOW_ORFS) FLOW_VARIANT=$(2) do-6_report && \
	  $(FLOW_ORFS) FLOW_VARIANT=$(2) do-gds; \
	fi
endef
