# Floorplan settings for alu_tile

# Outline
# Timing repair before placement only sees wire-load estimates, so the
# floorplan step removes the synthesis buffers instead, as global placement
# does again before its own repair.
export REMOVE_ABC_BUFFERS = 1
export TARGET_UTILIZATION = 0.46
export OUTLINE_ASPECT     = 4
export CORE_MARGIN_UM     = 1.35
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_size.tcl

# Pins
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl

# Scan replacement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export SCAN_CELL_MAP      = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
                            DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                            DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
export SCAN_EXCLUDE       =
export SCAN_CHAINS        = 16
export SCAN_RING_CHAIN    = 15

# Memory columns and keep-outs
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1.62 1.08
export MACRO_ROWS_HALO_X   = 1.62
export MACRO_ROWS_HALO_Y   = 1.08
export SOUTH_BAND_UM       = 10.8
export SOUTH_BAND_MODULES  = u_lane_input_* u_lane_output_* u_freeze/*

# Power grid
export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl
