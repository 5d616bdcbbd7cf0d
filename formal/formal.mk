# Formal proof of the surviving mutant

FORMAL_PROJECT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD        ?= $(FORMAL_PROJECT)/build/formal
FORMAL_RESET_CYCLES ?= 3
FORMAL_TIMEOUT      ?= 1800

.PHONY: mutant-proof

# Control clock domain of alu_tile against mutant 94 after a core reset
# FORMAL_RESET_CYCLES=1 breaks the reset protocol, and the proof must then fail.
mutant-proof:
	cd $(FORMAL_PROJECT) && bash formal/mutant_proof.sh $(FORMAL_BUILD) $(FORMAL_RESET_CYCLES) $(FORMAL_TIMEOUT)
