# ==========================================================================
# config.mk  ORFS settings of the Abelia-FIM slice
# ==========================================================================
# Read by ORFS through DESIGN_CONFIG. The project Makefile sets WORK_HOME,
# FLOW_VARIANT, NUM_CORES and DONT_USE_CELLS on the command line.

# ==========================================================================
# Common
# ==========================================================================
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = abelia_fim
export DESIGN_NICKNAME = abelia_fim
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_DIR)/build/platform/asap7

# LVT first, so flops and clock buffers are LVT. The Makefile bars SLVT in
# synthesis, which leaves it to repair.
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Repair at the slow and fast corners together
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow closes the 1,050 MHz grade; constraints/func.sdc reads the
# period from CLOCK_PERIOD_PS, and sign-off gives each grade its own.
export CLOCK_PERIOD_PS  = 952
export SDC_FILE         = $(PROJECT_DIR)/constraints/func.sdc
export SCAN_ENABLE_FREE = 1

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export SKIP_REPORT_METRICS = 1

export SCAN_CHAINS = 8

# ==========================================================================
# Synthesis
# ==========================================================================
# Sources in the order of design.json
RTL_FILES                 = $(shell sed -n '/"files"/,/]/p' $(PROJECT_DIR)/design.json | grep -o 'rtl/[A-Za-z0-9_]*\.sv')
export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
LEVELS                   ?= 4
export VERILOG_TOP_PARAMS = LEVELS $(LEVELS)

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = $(CLOCK_PERIOD_PS)

# No stock adder map and no ABC pass inside synth, which give slow logic at
# this size. ABC_AREA = 1 selects the ABC script that maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# ==========================================================================
# Floorplan
# ==========================================================================
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# Die and core of release 1.1 in um, no longer derived from the synthesized
# area (specification, Faster grade). The south margin of 2.16 um is 8 rows
# and 45 M4 tracks, so that macros on the row grid also have their pins on
# M4 tracks; the west and east margins are 2.70 um.
export DIE_AREA  = 0 0 181.602 145.260
export CORE_AREA = 2.700 2.160 178.902 143.100

# Every pin from release 1.1's pin placement, placed FIRM in the floorplan
# step; the pin placer after global placement finds no pin left to place.
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl

# Outline targets, read by the floorplan check: synthesized area over the
# core at 53% +/- 1%, die and core 1.25 times wider than tall
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT      = 1.25

# Row keep-out around the macros
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

export PLACE_DENSITY = 0.60

# ==========================================================================
# Placement
# ==========================================================================
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/supply_connect.tcl

# Spare cell clusters (flow/spares.tcl), in um: grid pitch, how far from
# its point a cluster may sit, and the largest distance from a row site to
# the nearest cluster, the square grid's own pitch / sqrt(2)
export SPARE_PITCH = 18
export SPARE_REACH = 9
export SPARE_COVER = 12.75

# ==========================================================================
# Clock tree
# ==========================================================================
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SDC_FILE is unset in the clock-tree stage
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc

# LVT tree, BUFx12f at the root. With the tree's points kept off the
# macros, the east port registers hung 80 um from their branch and came
# 70 ps after the rest, so the points may land on a macro and are legalized.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -no_obstruction_aware \
                  -root_buf BUFx12f_ASAP7_75t_L \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Repair margins in ps, also used after global routing. Detailed routing
# took 21 ps of setup slack against the global routes at 952 ps (run 1.2
# build 1: +5.3 ps at global route, -15.7 ps extracted before the ECO),
# so setup repair aims 30 ps above the period.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN  = 10

# ==========================================================================
# Routing
# ==========================================================================
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_hold.tcl
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/flow/filler.tcl

# ==========================================================================
# ECO
# ==========================================================================
# Setup and hold repair on extracted parasitics after detailed routing, in
# ps. Sign-off read run 1.1's ECO extraction to the picosecond, and the
# rerouted nets cost its repaired endpoints 1.0 ps, so setup is repaired
# 2 ps above the 20 ps goal. Hold is repaired by endpoint class for the
# base's +12 ps (specification, Spare cells): run 1.2 build 3, repaired to
# 12 ps, signed off its data and memory pins at +11.9 ps and its scan
# inputs at +10.2 ps (a scan link) and +11.7 ps (a scan input port), so
# data pins get 13 ps and scan inputs 15 ps.
export ECO_HOLD_MARGIN      = 13
export ECO_SCAN_HOLD_MARGIN = 15
export ECO_SETUP_MARGIN     = 22

# ==========================================================================
# Finishing
# ==========================================================================
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
