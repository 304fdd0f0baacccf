# Coolabah-VIQ flow settings

VIQ_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = viq
export DESIGN_NICKNAME = viq
export VERILOG_FILES = $(addprefix $(VIQ_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(VIQ_ROOT)/design.json))
export SDC_FILE = $(VIQ_ROOT)/constraints/viq.sdc

# The flow closes the functional mode, and scan shift is timed at sign-off.
export VIQ_MODE = func
export VIQ_FLOW = $(VIQ_ROOT)/flow

# Scratch runs only: the design keeps the RTL's DEPTH
ifneq ($(DEPTH),)
export VERILOG_TOP_PARAMS = DEPTH $(DEPTH)
endif

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# Corners
# Synthesis maps at the slow corner, and repair sees both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(VIQ_FLOW)/setrc.tcl

# Synthesis
# ABC maps the whole flat design at the slow corner for speed, adders
# included, since the platform's adder cells are slow at this period.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export POST_SYNTH_TCL = $(VIQ_FLOW)/synth_post.tcl

# Floorplan
export VIQ_UTILIZATION = 0.48
export VIQ_ASPECT_RATIO = 1.10
export VIQ_CORE_MARGIN = 1.08
export VIQ_KEEPOUT = 20.0
export PRE_FLOORPLAN_TCL = $(VIQ_FLOW)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(VIQ_FLOW)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(VIQ_FLOW)/macros.tcl
export VIQ_MACRO_CHANNEL = 8.0

# Rows stop 1 um above the SRAMs. The tap script cuts them 2 um short of the
# SRAMs' sides, which leaves rows in the channels for the read mux and the hold
# buffers.
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(VIQ_FLOW)/tapcell.tcl
export PDN_TCL = $(VIQ_FLOW)/pdn.tcl
export POST_PDN_TCL = $(VIQ_FLOW)/pdn_post.tcl

# Routing layers
# The clock range applies only to clock nets that drive no register, which
# keeps the clock trunks on M6 and M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
# The target density sits a few points above the cells' share of the free
# core, so that the cells spread over the whole core.
export PLACE_DENSITY = 0.56
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(VIQ_FLOW)/global_place_pre.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VIQ_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(VIQ_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(VIQ_FLOW)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(VIQ_FLOW)/global_place_post.tcl
export POST_RESIZE_TCL = $(VIQ_FLOW)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(VIQ_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(VIQ_FLOW)/place_post.tcl
export TNS_END_PERCENT = 100

# Matrix bands, one per entry, above the completion decode
# The bands take 92 um of the core's height, from 4 um above the SRAM row.
# The dependence matrix takes the west 52% of the width, the entry state
# the next 18%, and the age matrix the rest.
export VIQ_MATRIX_SOUTH_GAP = 4.0
export VIQ_MATRIX_HEIGHT = 92.0
export VIQ_DEPENDENCE_SHARE = 0.52
export VIQ_ENTRY_SHARE = 0.18

# Slew and capacitance margins for every repair_design
# Routed wires came out longer than the estimates that repair works on, and
# the extracted slew reached 0.39 ns against the 0.32 ns limit (route 5).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
