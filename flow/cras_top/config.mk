CRAS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CRAS_TOP_SCRIPTS = $(CRAS_ROOT)/flow/cras_top

export DESIGN_NAME = cras_top
export DESIGN_NICKNAME = cras_top
export PLATFORM = asap7
export NUM_CORES = 4

# DESIGN
export VERILOG_FILES = $(CRAS_ROOT)/rtl/cras_pkg.sv \
  $(filter-out $(CRAS_ROOT)/rtl/cras_pkg.sv,$(sort $(wildcard $(CRAS_ROOT)/rtl/*.sv)))
export SDC_FILE = $(CRAS_ROOT)/constraints/cras_top_flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cras_tile

# HARDENED TILE
# Its abstract and timing views come from the tile's final database, one
# corner per session. CI reads the views that the top-views target writes from
# the placed tile instead.
export CRAS_TILE_VIEWS ?= $(CRAS_ROOT)/build/cras_top/tile
export CRAS_TILE_LEF = $(CRAS_TILE_VIEWS)/cras_tile.lef

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(CRAS_TILE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Every later step repairs at both corners,
# with the macros' typical views and the tile's own view of each corner.
# LVT comes first, so flops and clock buffers are LVT. RVT recovers leakage and
# SLVT is for repair only: synthesis gets both as dont-use on make's command
# line. RVT also holds the port driver that the constraints name.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CRAS_TILE_VIEWS)/cras_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(CRAS_TILE_VIEWS)/cras_tile_fast.lib

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 1000
# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(CRAS_ROOT)/flow/scripts/scan_swap.tcl

# FLOORPLAN
# The outline is solved in outline.tcl from the tile's size and the synthesized
# cell area, so that cells, macros and tiles fill CRAS_UTILIZATION of a core of
# CRAS_ASPECT to 1. The head takes the width left over, CRAS_HEAD_WIDTH at least.
export CRAS_UTILIZATION = 52
export CRAS_ASPECT = 3.0
export CRAS_HEAD_WIDTH = 70
export CRAS_EAST_WIDTH = 25
# place_macro moves each tile onto the M5 track grid, by up to one pitch, so
# the channel is set a little under the 12 um limit.
export CRAS_TILE_CHANNEL = 11.8
export CRAS_PAIR_CHANNEL = 8
export PRE_FLOORPLAN_TCL = $(CRAS_TOP_SCRIPTS)/outline.tcl
export IO_CONSTRAINTS = $(CRAS_TOP_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CRAS_TOP_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CRAS_TOP_SCRIPTS)/pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CRAS_TOP_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(CRAS_TOP_SCRIPTS)/repair_place.tcl
# Placement moves flops across the clock regions' boundaries after the
# stitching: every link that then crosses takes a lockup latch.
export POST_DETAIL_PLACE_TCL = $(CRAS_TOP_SCRIPTS)/scan_lockup.tcl
# The estimates before detailed routing read the FIFO's output banks' wires
# short: route 3's repair left a BUFx5 with 55 loads at 332 ps against the
# 320 ps limit. Repair aims 20% under the limit.
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# From the tree on, the flow reads the tile's final views and GDS
# (CRAS_TILE_VIEWS and CRAS_TILE_GDS from the make targets).
export SHARED_SCRIPTS = $(CRAS_ROOT)/flow/scripts
export PRE_CTS_TCL = $(CRAS_TOP_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(CRAS_TOP_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CRAS_TOP_SDC = $(SDC_FILE)
# Most sinks a clock gate keeps before it is cloned, and the span of a copy's
# sinks in um (clone_clock_gates.tcl). At 40 sinks, one splitter gate copy's
# 39 registers read 37 to 38 ps of clock-pin slew at typical on the global
# route and in clean run 11's extraction, but 64.7 ps (limit 60) in scratch
# route 23's, whose router joined them in one long chain from one side of the
# gate's pin. At 32 the copies of 33 to 40 sinks split in two, as the leaf
# buffers' groups do.
export CRAS_GATE_SINKS = 32
export CRAS_GATE_SPAN = 20
# The stall's flag flops, clocked beside the clock gates (early_flags.tcl).
export CRAS_EARLY_FLAGS = u_bcast.input_empty$$_* u_head.u_subdiv.drain_full$$_*
# Farthest in um that a flag flop may lie from its clock gate before it is
# moved beside it (flag_place.tcl).
export CRAS_FLAG_REACH = 10
# Most loads a data net keeps from the tree on (post_cts.tcl).
export CRAS_MAX_FANOUT = 48
# The clock structure (clock_structure.tcl): repeaters at most this far apart
# on the rise and the branches, and the cells of each level.
export CRAS_TRUNK_SPACING = 130
export CRAS_TRUNK_SEGMENTS = 3
export CRAS_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
# Non-default rule of the rise, branch and tap nets on M6 and M7, where the
# global route puts them (MIN_CLK_ROUTING_LAYER): the layers' own width with
# one free track on either side.
export CRAS_TRUNK_SPACING_UM = 0.096
export CRAS_MACRO_HALO = $(MACRO_ROWS_HALO_Y)
export CRAS_LEVEL_BUFFER = BUFx12_ASAP7_75t_L
export CRAS_LEVEL_FANOUT = 8
export CRAS_LEVEL_SPAN = 60
export CRAS_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export CRAS_LEAF_SINKS = 32
export CRAS_LEAF_SPAN = 20
export CRAS_SRAM_LEAF_BUFFER = BUFx16f_ASAP7_75t_L
export CRAS_GATE_COPY_CELL = ICGx6p67DC_ASAP7_75t_L
# The tree builder finds only the ports' nets, each with one sink, and builds
# nothing.
export CTS_ARGS = -clk_nets {clk axi_clk}
# Pads and trim (clock_pads.tcl). Every region is padded to the latest end at
# the slow corner, a tile's being its clock pin's arrival plus its insertion
# in context: the views' figure, which the make targets pass as
# CRAS_TILE_INSERTION_PS, and the flat check's 10.6 ps more at SS. Buffers and
# gate copies are then sized towards that end, one size a round, and one at
# its smallest size that is still early takes a pad.
export CRAS_TILE_CONTEXT_PS = 10.6
export CRAS_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CRAS_PAD_WINDOW = 10
export CRAS_CLOCK_WINDOW = 3
export CRAS_TRIM_ROUNDS = 4
# No buffer or gate copy is sized below its first size, so an early one takes
# pads: gate copies sized down to ICGx4 read 111.7 ps of clock-pin slew at SS
# at the global route and left the head's subdivider 41 ps short of setup,
# and copies at ICGx2 and ICGx3 up to 75.5 ps at TT.
export CRAS_LEAF_SIZES = BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CRAS_GATE_SIZES = ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
# Layer RC of the estimates from the tree on: the extraction rules' values
# where the platform's read the long M2 nets too slow.
export LAYER_PARASITICS_FILE = $(CRAS_TOP_SCRIPTS)/layer_rc_estimate.tcl
export SETUP_SLACK_MARGIN = 10
# Hold margins by class (hold_margins.tcl), from the placement estimate's
# and the global route's hold at FF against extraction on clean run 7's
# final database. A scan link on one leaf driver read at most 9.5 ps better
# than extracted (1% of links over 4.2 ps), and takes 8 ps, so that such a
# link needs no buffer and the ECO stage's swaps mend the few that extraction
# leaves short. Links between leaf drivers, functional paths and SRAM inputs
# read up to 34, 32 and 20 ps better at placement (1% over 23, 25 and 16 ps);
# links between leaf drivers and functional paths keep 20 ps, and ports read
# up to 13.7 ps better and take 15 ps. SRAM inputs read at most 10.5 ps better
# on the global route (1% over 6.3 ps), where the last repair before routing
# runs, and take 12 ps: inputs that the tree stage's repair leaves short on
# its coarser estimate are mended there. Paths from the scan input ports into
# the chains' first flops read up to 18 ps better on the global route than
# in sign-off (run G: scan_in[0] -0.16 ps at FF after 15 ps at the global
# route and the ECO stage's swaps; scan_in[14], [2] and [13] kept 3.8 to
# 6.8 ps), and the port class reads up to 32.2 ps better there (1% over
# 28.5 ps): those 17 paths take 30 ps, and the other ports keep 15.
export HOLD_SLACK_MARGIN = 8
export CRAS_HOLD_MARGINS = scan_leaves 20 functional 20 sram 12 port 15 scan_port 30

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(CRAS_TOP_SCRIPTS)/pre_grt.tcl
# Clock nets that drive no register (the rise, branches, taps and the local
# trees' upper levels) are routed on M6 and M7 alone, with the lowest
# resistance of the signal layers (11.9 and 12.5 ohm/um against 18.0 to
# 31.3 on M2 to M5, layer_rc_estimate.tcl).
export MIN_CLK_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(CRAS_TOP_SCRIPTS)/post_grt.tcl
# Register clock-pin slew at the typical corner above which the global
# route's estimate gets a leaf buffer (clock_slew_grt.tcl): the limit is
# 60 ps, and clean run 3's estimate read its failing pins within 1.5 ps of
# extraction.
# The buffer is a BUFx12f: on cras_top route 15 a BUFx4 that took 31
# registers of one output FIFO entry (21.4 to 24.9 fF, 9.7 fF of it wire)
# gave 57.7 ps at its own output and 64.5 ps at the far register in
# sign-off's extraction at TT, against the limit of 60.
export CRAS_GRT_CLOCK_SLEW = 52
export CRAS_GRT_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export CRAS_GRT_CLOCK_GROUP = 45
# Hold margin in ps added, in the global route's repair, to endpoints on the
# registers that the clock-pin slew pass will buffer afterwards (pre_grt.tcl):
# cras_top route 14's BUFx4 clocked its registers about 30 ps later, and route
# 15's 37 ps later at TT; the BUFx12f is faster.
export CRAS_GRT_SLEW_HOLD = 30

# ECO
# Hold slack in ps that the ECO stage's swaps aim at (eco.tcl), as the
# one-corner reference timing reads it (eco_reference.tcl): the final stage's
# fill and sign-off's own extraction still move hold by a fraction of a ps.
# It was 2 ps while the ECO's own timing read hold on port paths up to 2.5 ps
# better than sign-off; a swap costs the pix_ready paths 3 to 4 ps of setup
# at SS for each ps of hold at FF, so the margin is kept small.
export CRAS_ECO_HOLD_MARGIN = 1
# Setup slack in ps that the ECO stage's swaps keep, over the largest amount
# by which the ECO's two-corner timing reads setup better than the reference.
export CRAS_ECO_SETUP_MARGIN = 1
# Hold gain in ps taken off a swap that touches a cell whose timing arcs
# differ between the corners' libraries (eco.tcl): the ECO's two-corner
# timing read such swaps 0.4 to 0.9 ps better than one-corner timing.
export CRAS_ECO_ARC_PENALTY = 1.0
# Endpoints within this many ps of failing are timed one corner a session
# for the ECO stage (eco_reference.tcl).
export CRAS_ECO_REFERENCE_RANGE = 20
# The tile clock pins' spread in ps above which the ECO stage's threshold
# swaps on the column branches act (eco.tcl), at both corners, and the most
# swaps it makes. The branches on M6 and M7 under their rule are meant to
# keep the spread inside the 20 ps of the specification's Clock tree without
# swaps; 16 ps leaves 4 ps for what the flat check reads beyond the ECO
# stage's own timing.
export CRAS_ECO_TILE_PIN_SPREAD = 16
export CRAS_ECO_TILE_PIN_SWAPS = 12

# FINISH
export PRE_FINAL_REPORT_TCL = $(CRAS_TOP_SCRIPTS)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(CRAS_TOP_SCRIPTS)/post_final_report.tcl
export CRAS_TILE_GDS ?= $(CRAS_ROOT)/build/cras_tile/results/6_final.gds
export ADDITIONAL_GDS = $(CRAS_TILE_GDS)
