# ALU tile build and checks

PYTHON   ?= python3
SIGNOFF  := signoff/alu_tile.toml
THREADS  ?= 4

include flow/flow.mk
include scripts/sim_checks.mk
include scripts/layout_checks.mk
include scripts/views.mk
include scripts/eco.mk
include formal/formal.mk

.PHONY: all model cases lint bench function coverage ci signoff picture release-manifest help

all: place

# Reference model self-test
model:
	$(PYTHON) -m model.check

# Regenerate the test cases and hold them to the committed copies
cases:
	$(PYTHON) model/generate_cases.py
	git diff --exit-code --stat -- tests/cases

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module alu_tile scripts/lint.vlt \
	  $$($(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/models/fakeram7_256x32.v tb/models/fakeram7_256x34.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# Testbench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Line and branch coverage of all runs
coverage:
	signoff run $(SIGNOFF) -j $(THREADS) --only coverage --out build/signoff/coverage

# Every check that CI runs, with a count of passes and failures
ci:
	bash scripts/ci.sh

# Whole flow to GDS with the timing fix, the sign-off command on the base,
# both ECO revisions built and signed off, and the project's own checks on each
signoff: fix
	THREADS=$(THREADS) bash scripts/signoff.sh

# Routed layout picture from the fixed GDS, or from a revision's into
# doc/images/routed_REVISION.png (PICTURE_REVISION=eco_a or eco_b)
# M3 to M5 in blues, M6 orange, M7 red, M9 grey
picture:
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/gds_picture.py $(ALU_RESULTS)/$(or $(PICTURE_REVISION),fixed)/6_final.gds \
	  doc/images/routed$(if $(PICTURE_REVISION),_$(PICTURE_REVISION)).png \
	  --width 240 --height 960 --layers 30:9ecae1,40:6baed6,50:2171b5,60:f16913,70:a50f15,90:bdbdbd

# Size and SHA-256 of each configuration's hand-off GDS, netlist and SPEF
# (make views) and routed database, for the release record
release-manifest:
	bash scripts/release_manifest.sh $(ALU_RESULTS) $(FLOW_PROJECT)/build/views

help:
	@echo "targets: model cases lint bench function fourstate saturation-flags mutant-proof synth floorplan place cts grt route finish"
	@echo "         fix early check-floorplan check-layout clock-report scan-shift views views-update picture ci signoff release-manifest"
	@echo "         eco-a-source eco-a-model eco-a-bench eco-a-synth eco-a-patch eco-a"
	@echo "         eco-b-source eco-b-model eco-b-bench"
