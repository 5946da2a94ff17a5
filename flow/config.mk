export DESIGN_NAME = mookaite_chip
export DESIGN_NICKNAME = mookaite_chip
export PLATFORM = ihp-sg13g2

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_HOME)/flow
export WORK_HOME ?= $(PROJECT_HOME)/build/flow
export FLOW_VARIANT ?= base

export NUM_CORES ?= 8
export OR_SEED ?= 4242

# design sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_HOME)/rtl/*.v))
export SYNTH_BLACKBOXES = coax_frontend
export CONSTRAINTS_SDC ?= $(PROJECT_HOME)/constraints/func.sdc
export SDC_FILE = $(CONSTRAINTS_SDC)
# the SDC's own switch for the layout flow: scan_en free, bus outputs left
# to the hand-built out_clk tree
export LAYOUT_FLOW = 1

# macros: the kit's two-port SRAM and the front end's own views
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
FRONTEND_VIEWS ?= $(PROJECT_HOME)/views
export ADDITIONAL_LEFS = $(SRAM_KIT)/lef/$(SRAM_NAME).lef \
                         $(FRONTEND_VIEWS)/coax_frontend.lef
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM_NAME).gds \
                        $(FRONTEND_VIEWS)/coax_frontend.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_KIT)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
                              $(FRONTEND_VIEWS)/coax_frontend_slow.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_KIT)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib \
                             $(FRONTEND_VIEWS)/coax_frontend_typ.lib
# the kit characterises the SRAM's fast corner at -55 C only
export ADDITIONAL_FAST_LIBS = $(SRAM_KIT)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib \
                              $(FRONTEND_VIEWS)/coax_frontend_fast.lib

# the analog pad has a Liberty view only in the kit's dummy pad library, which
# repeats every other pad, so a run-time copy keeps that one cell
ANALOG_PAD_LIB = $(WORK_HOME)/views/sg13g2_io_analog.lib
$(ANALOG_PAD_LIB): $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_dummy.lib
	mkdir -p $(@D)
	awk '/^[ \t]*cell[ \t]*\(/ { seen = 1; inside = ($$0 ~ /sg13g2_IOPadAnalog/) } \
	     !seen || inside { print; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (seen && depth == 1) inside = 0 } \
	     END { print "}" }' $< > $@

# corners
# the SRAMs' input slew limits are tightest at the typical corner, so the
# repairs see it too
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS) $(ANALOG_PAD_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS) $(ANALOG_PAD_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS) $(ANALOG_PAD_LIB)
# synthesis maps at the slow corner
export LIB_FILES = $(SLOW_LIB_FILES)

# the platform's layer RC reads up to six times the extraction rules' wire
# resistance and half their Metal5 capacitance (R13)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan: outline from the synthesized area, pad ring, tracks
export START_UTILIZATION = 0.52
# revision 2.0 keeps release 1.1's die and core
export HELD_CORE_AREA = 340.320 340.200 2246.400 2249.100
export HELD_DIE_SIZE = 2590
export RING_CLEARANCE = 20
export KEEPOUT_WIDTH = 40
export EDGE_BAND = 120
export SRAM_BAND = 100
export SRAM_HALO = 20
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/grid_check.tcl

# scan
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
# the fsync pads drive the chain heads with no hold time against scan_clk
# (shift SDC), and the head registers' clock arrives 1.73 ns late at the fast
# corner in shift mode (placed parasitics): eight delay cells give about
# 2.1 ns there (0.26 ns each at a light load in the fast Liberty) and about
# 6.4 ns at the slow corner, inside fsync's 8.695 ns bound in func
export SCAN_HEAD_DELAY_CELL = sg13g2_dlygate4sd3_1
export SCAN_HEAD_DELAY_CELLS = 8

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
# spare-cell islands, placed after scan stitching and global placement (um);
# the distance target leaves room for the legalizer's moves under the bound
export SPARE_PITCH = 200
export SPARE_REACH = 150
export SPARE_GAP = 20
export SPARE_CDR_MARGIN = 15
export SPARE_SRAM_MARGIN = 10
export SPARE_DISTANCE = 150
export SPARE_DISTANCE_TARGET = 135
# legalization reach in um
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/legalize.tcl
export LEGALIZE_MAX_DISPLACEMENT = 700 500
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/placed_timing.tcl
export TNS_END_PERCENT = 100

# clock tree
# the trunks are built by script, and the tree builder adds only the leaves
# below their taps and the other clocks' trees
export TRUNK_BUFFER = sg13g2_buf_16
export TAP_BUFFER = sg13g2_buf_8
export TRUNK_NODE_PITCH = 700
export TRUNK_MIN_SEGMENT = 150
export BUS_NODE_PITCH = 300
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trees.tcl
# the bus registers' clock lags the forwarded clock by this chain, derived
# from both corners' pad tables at the board load
export BUS_OFFSET_CELL = sg13g2_dlygate4sd3_1
export BUS_OFFSET_CELLS = 3
export BUS_OFFSET_TRIM_CELL = sg13g2_buf_2
# three trims: with two, R75's fastest bus bit led the forwarded clock's hold
# edge by 0.047 ns at the fast corner (lag 1.283 ns), and one more trim adds
# about 0.05 ns there and 0.11 ns at the slow corner, whose lag of 4.322 ns
# stays inside 4.5 ns
export BUS_OFFSET_TRIM_CELLS = 3
# the rest of out_clk branches off ahead of the offset and is padded to this
# lead ahead of the bus registers at the slow corner
export OUT_CLK_CORE_LEAD = 0.5
export CTS_CLUSTER_SIZE = 8
export CLOCK_MAX_FANOUT = 8
# leaves are sized to their load: the builder's default sizes every level for
# its largest buffer, which put a sg13g2_buf_16 on every 4.3 sinks (R65)
export CTS_CLUSTER_DIAMETER = 80
export CTS_LEAF_BUFFER = sg13g2_buf_2
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_8
export CTS_BUF_DISTANCE = 200
# the taps take over the builder's root buffer (flow/clock_taps.tcl)
export TAP_DRIVE_BUFFER = sg13g2_buf_16
# leaf drivers farther than this from their registers' centre are moved onto it (um)
export CLOCK_LEAF_DISTANCE = 60
# the builder's SRAM balancing stays on, because every tree that it builds
# starts at a trunk buffer and none behind the front end's pin; its dummy
# loads are left out, since the taps' padding sets the balance
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -sink_clustering_buffer $(CTS_LEAF_BUFFER) -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUFFER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
# tap padding cells, with their slow-corner delay at a light load
export TAP_PAD_COARSE = sg13g2_dlygate4sd3_1
export TAP_PAD_COARSE_DELAY = 0.8
export TAP_PAD_BUFFER = sg13g2_buf_2
export TAP_PAD_DELAY = 0.11
# word_clk leaves earlier than this before the latest sink are padded, with
# buffers ahead of their driver or a small buffer ahead of a lone clock pin
export WORD_CLK_LEAF_SKEW = 0.20
# a tap or gate branch that ends more than this after the latest tap's mean
# hangs one trunk node higher
export WORD_CLK_BRANCH_MARGIN = 0.10
# inner tree buffers whose net carries more estimated wire than this (fF,
# slow corner) are sized up before the taps are balanced
export CLOCK_LONG_NET_CAP = 80
export CLOCK_LONG_NET_BUFFER = sg13g2_buf_16
export LEAF_PAD_PIN_BUFFER = sg13g2_buf_1
export HOLD_SLACK_MARGIN = 0.08

# global route
# both macros' LEFs carry antenna figures, so check_antennas sees their pins
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_legalize.tcl
# margins of the global route's repair_design, in percent of the slew and
# capacitance limits: sign-off's extraction read up to 17% more slew and 27%
# more capacitance than the global route's estimate on the same nets (R17)
export GRT_SLEW_MARGIN = 20
export GRT_CAP_MARGIN = 30
# setup margin of the global route's repair_timing (ns): the writers' paths read
# up to 0.27 ns worse on the flow's extraction than on the global route
export GRT_SETUP_SLACK_MARGIN = 0.3
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_antennas.tcl

# fill, placed before detailed routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_fill.tcl

# detailed route
# the rows are full by then, so the stock diode round is left out and an own
# one runs before the fill step
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/route_antenna_repair.tcl
export ROUTE_ANTENNA_ROUNDS = 3

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_names.tcl
