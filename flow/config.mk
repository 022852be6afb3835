# DESIGN
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = tcam_stage
export PLATFORM = asap7

RTL_PACKAGE ?= $(PROJECT)/rtl/tcam_pkg.sv
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/design.json)
export VERILOG_FILES = $(patsubst $(PROJECT)/rtl/tcam_pkg.sv,$(RTL_PACKAGE),$(addprefix $(PROJECT)/,$(RTL_FILES)))

export SDC_FILE = $(PROJECT)/constraints/tcam_stage.func.sdc

# ORFS unsets SDC_FILE after synthesis, so the hooks read the constraints under this name
export TCAM_SDC = $(PROJECT)/constraints/tcam_stage.func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first flavour maps flops and clock buffers
export ASAP7_USE_VT = RVT LVT SLVT

export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0

# The stock half and full adder map and the generic ABC pass give slow logic on ASAP7
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan/outline.tcl
export FOOTPRINT_TCL = $(PROJECT)/flow/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/floorplan/macros.tcl
export TAPCELL_TCL = $(PROJECT)/flow/floorplan/tapcell.tcl
export PDN_TCL = $(PROJECT)/flow/floorplan/pdn.tcl

export POST_FLOORPLAN_TCL = $(PROJECT)/scripts/scan_swap.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/global_place.tcl

# DETAILED PLACEMENT
# Repair buffers on wires that cross an SRAM can land half an SRAM width from the nearest row
export DETAIL_PLACEMENT_ARGS = -max_displacement {40 40}

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT)/flow/pre_cts.tcl
# LVT BUFx12f gave a tree with 140 ps less insertion than the builder's own pick of RVT BUFx24
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/post_cts.tcl

export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/pre_global_route.tcl

# The flow's own repair after the global route routes every edit incrementally, which placed
# about 340 hold buffers in 10 minutes. flow/global_route_repair.tcl repairs design rules and
# hold in a session of its own on the global route's parasitics, and routes afresh.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISHING
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/pre_final_report.tcl
