FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
# VERILOG_FILES, SDC_FILE, DONT_USE_CELLS and the margins come from the top Makefile.
export PLATFORM = asap7
export DESIGN_NAME = goldenrod_cfr
export DESIGN_NICKNAME = goldenrod_cfr

# MACROS
MACRO_MASTERS = fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
# The register file ships no GDS.
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The macros have a typical view only, which stands in at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --threads 1
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ASAP7_USE_VT ?= LVT RVT SLVT
export ADDER_MAP_FILE =
# Booth multipliers and carry-save adder trees gave 11% fewer cells and positive slack at placement.
export SYNTH_ARGS = -noabc -booth -arith_tree
# ABC's area script maps for delay on this kit, and gives the faster placed netlist here.
export ABC_AREA = 1
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_report.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7
# Rows stop 1.4 um short of a macro, so the centroid channels keep 14 um rows with taps.
export MACRO_ROWS_HALO_X = 1.4

# PLACEMENT
# The pipeline stages added after freeze fill the frozen core to about 58% once placed.
export PLACE_DENSITY ?= 0.62
# Repair aims 15% under the kit's slew limit and 10% under its capacitance limits. Repaired to the
# limits themselves, one routed net of 58 loads read 326 ps against 320 ps (run 06b).
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl
