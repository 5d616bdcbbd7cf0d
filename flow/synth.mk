# Synthesis settings for alu_tile

# DFFHQx4 has no scan twin, so flow.mk bars it on make's command line, since
# the platform sets DONT_USE_CELLS after these settings. The stock adder map
# gives slow carry chains at this clock, so it is left empty.
export ADDER_MAP_FILE          :=
export SYNTH_ARGS               = -noabc
export ABC_CLOCK_PERIOD_IN_PS   = 1017
export SYNTH_MEMORY_MAX_BITS    = 8192
export SYNTH_HDL_FRONTEND       = slang

# Keep every module
# Hierarchical synthesis keeps module names on cells and register names
# readable, and it mapped multiply-accumulate arrays faster than flat.
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0
