# Tamarack-SAC release 2.0, the 1 GHz grade: release 1.5's flow configuration with the settings that
# the grade changes (Tamarack-SAC design plan, section Speed grades). Each heading is the stage whose
# stamp the lines under it join (flow/stages.py).

include $(dir $(DESIGN_CONFIG))config.mk

# The core period that constraints/func.sdc reads, in ps
export CORE_PERIOD_PS = 1000

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# Release 1.5's die and core, so that the outline and the signal pins stay as the chip has them
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan_ghz.tcl
export GRADE_DIE_AREA = 0 0 275.940 137.970
export GRADE_CORE_AREA = 2.160 1.080 273.780 136.890

# Clock tree
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post_ghz.tcl
export LEG_DELAYS = $(abspath eco/leg_delays_ghz.txt)
export LEG_DELAY_CELL = BUFx2_ASAP7_75t_R
export PORT_BUFFERS = $(abspath eco/port_buffers_ghz.txt)
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
# Clock gates whose enable has less setup slack after the tree take the SLVT twin
export GATE_SLACK_PS = 15

# Global route
# The spare set goes in on the database with its clock tree, before global and detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/spare_place.tcl
export SPARE_MIX = $(abspath eco/spare_mix.txt)
export SPARE_PLANNER = $(abspath eco/spare_plan.py)
export SPARE_PYTHON = $(PYTHON_EXE)
export SPARE_WORK = $(abspath $(WORK_HOME))/spare/$(FLOW_VARIANT)
# Planned to 23 um, 2 um inside the check's 25, since repairs after it add cells beside the groups
export SPARE_BOUND_UM = 23
export SPARE_LATTICE_UM = 18
export SPARE_REACH_UM = 6
export SPARE_FIRST_REACH_UM = 25
export SPARE_SITE_GAP = 1
# A hold pass to 14 ps, then release 1.5's repair
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_post_ghz.tcl
