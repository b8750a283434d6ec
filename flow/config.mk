# Tamarack-SAC on the seven-metal ASAP7 stack

export DESIGN_NAME = tamarack_sac
export PLATFORM = asap7
export DESIGN_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PLATFORM_DIR = $(abspath $(WORK_HOME)/platform/asap7)
export SKIP_REPORT_METRICS = 1

# Design sources
DESIGN_JSON ?= design.json
export VERILOG_FILES := $(shell $(PYTHON_EXE) $(DESIGN_DIR)/design_json.py $(DESIGN_JSON) files)
ifeq ($(strip $(VERILOG_FILES)),)
  $(error no RTL files from $(DESIGN_JSON))
endif
export VERILOG_INCLUDE_DIRS := $(shell $(PYTHON_EXE) $(DESIGN_DIR)/design_json.py $(DESIGN_JSON) inc)
export VERILOG_DEFINES := $(shell $(PYTHON_EXE) $(DESIGN_DIR)/design_json.py $(DESIGN_JSON) defines)
export SDC_FILE = $(DESIGN_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Macros
MACRO_NAMES = fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops, ties and clock buffers are LVT. Mapping without the adder map and
# without the generic ABC pass leaves SLVT to the critical paths, 9% of the cells at synthesis
# against the cap of 32%.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_INSBUF = 0
# The pin table and the output queue are flop arrays of several thousand bits by design.
export SYNTH_MEMORY_MAX_BITS = 32768
export SYNTH_CANONICALIZE_TCL = $(DESIGN_DIR)/synth_canonicalize.tcl

# Floorplan
# The core is sized in floorplan.tcl from the netlist after the scan swap.
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 2
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/power_pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export POST_RESIZE_TCL = $(DESIGN_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/place_repair.tcl

# Clock tree
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/parasitics.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Global route
# Clock trunks are routed on M5 and above, as parasitics.tcl estimates them. Leaf nets still run
# mostly on M2 and M3.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_post.tcl
