# Scan shift, four-state and patch block simulations

SIM_CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_CHECKS_BUILD   ?= $(SIM_CHECKS_PROJECT)/build/simchecks

.PHONY: scan-shift fourstate saturation-flags saturation-flags-sweep

# Shift every scan chain of a database's netlist and watch the SRAM enables
# Usage: make scan-shift [ODB=path.odb] [STITCH_REPORT=scan_chains.txt]
# An empty STITCH_REPORT skips the comparison with the stitch step's chains,
# for a database whose chains were changed after stitching.
scan-shift: ODB ?= $(FLOW_RESULTS)/6_final.odb
scan-shift: STITCH_REPORT ?= $(FLOW_BUILD)/reports/asap7/alu_tile/base/scan_chains.txt
scan-shift:
	cd $(SIM_CHECKS_PROJECT) && $(PYTHON) scripts/scan_shift.py --odb $(ODB) \
	  $(if $(STITCH_REPORT),--stitch-report $(STITCH_REPORT)) --build $(SIM_CHECKS_BUILD)/scan_shift

# Check that no control output of the RTL is unknown after reset
fourstate:
	cd $(SIM_CHECKS_PROJECT) && PYTHON=$(PYTHON) bash scripts/fourstate.sh $(SIM_CHECKS_BUILD)/fourstate

# Check the ECO B patch block at its ports, then its listed faults and the sweep
# The block reaches no tile simulation before ECO B's sign-off, because the
# ECO copies its cells into revision A's routed database.
saturation-flags:
	cd $(SIM_CHECKS_PROJECT) && $(PYTHON) model/saturation_flags_ports.py
	cd $(SIM_CHECKS_PROJECT) && git diff --exit-code --stat -- tests/cases/saturation_flags
	cd $(SIM_CHECKS_PROJECT) && $(PYTHON) scripts/saturation_flags_bench.py --build $(SIM_CHECKS_BUILD)/saturation_flags
	cd $(SIM_CHECKS_PROJECT) && $(PYTHON) scripts/saturation_flags_sweep.py

# Run the bench on every one-token change of the block's logic
# A change of width alone can leave the logic as it was, so a change that the
# bench does not detect must be proved equivalent to the block by Yosys.
saturation-flags-sweep:
	cd $(SIM_CHECKS_PROJECT) && $(PYTHON) scripts/saturation_flags_sweep.py
