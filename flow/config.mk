# -----------------------------------------------------------------------------
# config.mk  layout settings of cumin_mrx
# -----------------------------------------------------------------------------

export DESIGN_NAME     = cumin_mrx
export DESIGN_NICKNAME = cumin_mrx
export PLATFORM        = ihp-sg13g2

export LAYOUT_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# =============================================================================
# Inputs
# =============================================================================

export SYNTH_NETLIST_FILES ?= $(LAYOUT_DIR)../build/synth/cumin_mrx.v
export SDC_FILE            ?= $(LAYOUT_DIR)../constraints/cumin_mrx_func.sdc

export SRAM_MASTER           = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS        = $(PLATFORM_DIR)/gds/$(SRAM_MASTER).gds
export SLOW_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES        = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export LIB_FILES             = $(SLOW_LIB_FILES)
export CORNERS               = slow fast
export LOAD_ADDITIONAL_FILES = 0

# =============================================================================
# Floorplan
# =============================================================================

# Plan sizes in um. scripts/outline.py sized the outline from the
# synthesized cell area at 52%. Within it the column gap is 80 um, so that
# the wiring between the pin channels and the north band fits, and the east
# region is 60 um wider than sized, because its placement was the densest.
# Both widths come from the west region (run 015).
export SRAM_WIDTH         = 784.48
export SRAM_HEIGHT        = 191.34
export SRAM_ROWS          = 5
export COLUMN_GAP         = 80
export CHANNEL_HEIGHT     = 80
export ROW_GAP            = 2
export MACRO_HALO         = 4
export WEST_WIDTH         = 572
export EAST_WIDTH         = 441
export NORTH_HEIGHT       = 446.04
export TARGET_UTILIZATION = 0.52

# Standard-cell area of the RTL at freeze, commit 0346c2b, with every flop
# taken as its scan twin, as make freeze-area measures it. The outline is
# held to this area, and later RTL to the placement density.
export FREEZE_CELL_AREA   = 1346706

# Core margins keep the rows on the site grid and a multiple of the row height.
export SITE_WIDTH = 0.48
export ROW_HEIGHT = 3.78
export MARGIN_X   = 5.28
export MARGIN_Y   = 3.78

SRAM_BLOCK_WIDTH  := $(shell awk 'BEGIN{print 2*$(SRAM_WIDTH) + $(COLUMN_GAP)}')
SRAM_BLOCK_HEIGHT := $(shell awk 'BEGIN{print $(SRAM_ROWS)*$(SRAM_HEIGHT) + 2*$(CHANNEL_HEIGHT) + 2*$(ROW_GAP)}')
CORE_SITES        := $(shell awk 'BEGIN{w=$(WEST_WIDTH)+$(SRAM_BLOCK_WIDTH)+$(EAST_WIDTH); n=int(w/$(SITE_WIDTH)); if (n*$(SITE_WIDTH)<w) n++; print n}')
CORE_ROWS         := $(shell awk 'BEGIN{h=$(SRAM_BLOCK_HEIGHT)+$(NORTH_HEIGHT); n=int(h/$(ROW_HEIGHT)); if (n*$(ROW_HEIGHT)<h) n++; print n}')
CORE_WIDTH        := $(shell awk 'BEGIN{printf "%.2f", $(CORE_SITES)*$(SITE_WIDTH)}')
CORE_HEIGHT       := $(shell awk 'BEGIN{printf "%.2f", $(CORE_ROWS)*$(ROW_HEIGHT)}')

export CORE_AREA := $(MARGIN_X) $(MARGIN_Y) \
  $(shell awk 'BEGIN{printf "%.2f %.2f", $(MARGIN_X)+$(CORE_WIDTH), $(MARGIN_Y)+$(CORE_HEIGHT)}')
export DIE_AREA  := 0 0 \
  $(shell awk 'BEGIN{printf "%.2f %.2f", 2*$(MARGIN_X)+$(CORE_WIDTH), 2*$(MARGIN_Y)+$(CORE_HEIGHT)}')

export POST_FLOORPLAN_TCL  = $(LAYOUT_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)floorplan.tcl
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export PLACE_REGIONS       = 1
export MAKE_TRACKS         = $(LAYOUT_DIR)tracks.tcl
export FASTROUTE_TCL       = $(LAYOUT_DIR)fastroute.tcl

# =============================================================================
# Pins
# =============================================================================

# Released pins stay where release 1.1 placed them (release 1.2 kept them).
# pin_places.csv is written by scripts/pin_table.py from that final DEF.
# Left empty, pins.tcl places the pins by group and edge.
export PIN_PLACES           = $(LAYOUT_DIR)pin_places.csv
export IO_CONSTRAINTS       = $(LAYOUT_DIR)pins.tcl
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_DIR)pins.tcl
export SIDE_PIN_LAYER       = Metal3
export NORTH_PIN_LAYER      = Metal2
export CLOCK_PIN_LAYER      = Metal4
export IO_PLACER_H          = $(SIDE_PIN_LAYER)
export IO_PLACER_V          = $(NORTH_PIN_LAYER)

# =============================================================================
# Power grid
# =============================================================================

export PDN_TCL           = $(LAYOUT_DIR)pdn.tcl
export POST_PDN_TCL      = $(LAYOUT_DIR)rail_stacks.tcl
export STRAP_PITCH       = 75.6
export STRAP_WIDTH       = 2.2
export STRAP_OFFSET      = 13.6
export MACRO_STRAP_WIDTH = 1.40
export MACRO_STRAP_EVERY = 9

# One Metal5 track in five stays empty. Reserved tracks sit at
# RESERVED_TRACK_OFFSET + k * RESERVED_TRACK_PITCH.
export METAL5_TRACK_PITCH    = 0.42
export RESERVED_TRACK_PITCH  = 2.10
export RESERVED_TRACK_OFFSET = 0

# =============================================================================
# Placement
# =============================================================================

export PRE_GLOBAL_PLACE_TCL             = $(LAYOUT_DIR)placement_holds.tcl
# The scan hook releases the placement holds before it stitches the chains.
export POST_GLOBAL_PLACE_TCL            = $(LAYOUT_DIR)scan_stitch.tcl
export PRE_RESIZE_TCL                   = $(LAYOUT_DIR)padding.tcl
export PRE_DETAIL_PLACE_TCL             = $(LAYOUT_DIR)padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LAYOUT_DIR)padding.tcl

export PAD_MIN_SIGNAL_PINS                = 5
export PAD_SITES                          = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export WIDE_NET_FANOUT                    = 500

# =============================================================================
# Spare cells
# =============================================================================

# Groups of spare cells for metal-only ECOs, inserted by spares.tcl after
# global placement. Each region's lattice is given as lines and segments
# (specification, section 8.6), so that every site lies within 140 um of a
# group's site, 10 um inside the 150 um rule for the group's own extent.
export SPARE_INSET          = 8
export SPARE_LATTICE_WEST   = 10 2
export SPARE_LATTICE_EAST   = 8 2
export SPARE_LATTICE_BAND   = 4 11
export SPARE_CHANNEL_GROUPS = 5
export SPARE_CFG_GROUPS     = 6
export SPARE_LANES          = 5
export SPARE_TIE_FANOUT     = 8

export SPARE_FLOPS     = ff0 sg13g2_sdfrbpq_1 ff1 sg13g2_sdfrbpq_1
export SPARE_CFG_FLOPS = cfg0 sg13g2_sdfrbpq_1 cfg1 sg13g2_sdfrbpq_1
export SPARE_GATES     = inv1 sg13g2_inv_1 inv4 sg13g2_inv_4 buf1 sg13g2_buf_1 buf4 sg13g2_buf_4 \
                         nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi0 sg13g2_a21oi_1 aoi1 sg13g2_a21oi_1 \
                         oai sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xnor2 sg13g2_xnor2_1
export SPARE_TIES      = tielo0 sg13g2_tielo tielo1 sg13g2_tielo tiehi sg13g2_tiehi
export SPARE_CFG_TIES  = tielo2 sg13g2_tielo
export SPARE_DIODES    = diode0 sg13g2_antennanp diode1 sg13g2_antennanp

# Input pins by tie net. NAND and the AND inputs of the AOI gates sit high,
# so that a gate taken into use keeps its unused inputs at the value that
# passes the others.
export SPARE_TIE_MAP = \
  nand2 A tiehi   nand2 B tiehi   aoi0 A1 tiehi   aoi0 A2 tiehi \
  aoi1 A1 tiehi   aoi1 A2 tiehi   xnor2 A tiehi   xnor2 B tiehi \
  inv1 A tielo0   inv4 A tielo0   buf1 A tielo0   buf4 A tielo0 \
  nor2 A tielo0   nor2 B tielo0   aoi0 B1 tielo0  aoi1 B1 tielo0 \
  oai A1 tielo1   oai A2 tielo1   oai B1 tielo1   mux2 A0 tielo1 \
  mux2 A1 tielo1  mux2 S tielo1   ff0 D tielo1    ff1 D tielo1 \
  cfg0 D tielo2   cfg1 D tielo2

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1

# =============================================================================
# Routing
# =============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# =============================================================================
# Clock tree
# =============================================================================

# The Liberty fanout limit of 8 binds the tree as well. Repair runs in
# cts.tcl, after the SDC is read again against the built tree.
export CTS_CLUSTER_SIZE       = 8

# clock_trunk.tcl builds the designed trunks, and the tree builder works
# below their taps. A tap takes about CTS_TAP_SINKS registers, or at most
# CTS_TAP_GATES clock gates, which it then drives without a tree between,
# so that gated registers are not a level later than the others.
export CTS_TRUNK_BUFFER       = sg13g2_buf_16
export CTS_TAP_BUFFER         = sg13g2_buf_8
export CTS_TAP_SINKS          = 200
export CTS_TAP_GATES          = 8
export CTS_TAP_SPACING        = 600
export CTS_GATE_PATTERN       = sg13g2_*lgcp_*

# A clock gate of at most CLOCK_GATE_SPLIT_SINKS registers spread over more
# than CLOCK_GATE_SPAN (width plus height, um) is copied, one copy for each
# CLOCK_GATE_SPAN of spread, ahead of the trunks (gate_split.tcl). One whose
# registers lie together, but farther than CLOCK_GATE_SPAN from it, is moved
# amid them.
export CLOCK_GATE_SPAN        = 500
export CLOCK_GATE_SPLIT_SINKS = 48
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LAYOUT_DIR)sram_clocks.tcl
export POST_CTS_TCL           = $(LAYOUT_DIR)cts.tcl
export SRAM_CLOCK_PINS        = A_CLK A_BIST_CLK
export LAYOUT_SDC             = $(SDC_FILE)
export CFG_DELAY_CELL         = sg13g2_buf_2

# Early branches get buffers of at most CLOCK_BALANCE_STEP each until their
# leaves lie within CLOCK_BALANCE_WINDOW of the latest, which leaves room
# below the 0.35 ns skew goal for routing and extraction. A padding buffer
# drives one buffer input, so a 2x buffer gives about the delay of an 8x one
# there for a fifth of its power (run 020).
export CLOCK_BALANCE_CLOCKS   = clk_core clk_bus
export CLOCK_BALANCE_CELL     = sg13g2_buf_2
export CLOCK_BALANCE_STEP     = 0.18
export CLOCK_BALANCE_WINDOW   = 0.20
export CFG_DELAY_MAX_CELLS    = 16

# Sign-off extracts the slow corner with 1.12 times the nominal wire
# capacitance that the flow estimates with, so setup keeps a margin. Hold
# into the SRAM pins needs one at the fast corner.
export SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN  = 0.1

# =============================================================================
# Global and detailed route
# =============================================================================

# Antenna repair with a margin runs in route.tcl instead of the stock call.
export PRE_GLOBAL_ROUTE_TCL         = $(LAYOUT_DIR)global_route.tcl
export POST_GLOBAL_ROUTE_TCL        = $(LAYOUT_DIR)route.tcl
# The router's antenna diodes are legalized with the padding as well
export PRE_DETAIL_ROUTE_TCL         = $(LAYOUT_DIR)padding.tcl
export CLOCK_TRUNK_LAYERS           = Metal4-Metal5
export SKIP_ANTENNA_REPAIR          = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export ANTENNA_RATIO_MARGIN         = 20

# Decap cells break rule M1.b, so the rows get plain fill alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# =============================================================================
# ECO
# =============================================================================

# The ECO times the routed database with the sign-off extraction and its
# capacitance scale at each corner, so small margins are enough there.
# The load margins are in percent of the Liberty limits.
export ECO_SLOW_CAP_SCALE    = 1.12
export ECO_FAST_CAP_SCALE    = 0.88
export ECO_SETUP_MARGIN      = 0.03
export ECO_HOLD_MARGIN       = 0.03
export ECO_CAP_MARGIN        = 5
export ECO_SLEW_MARGIN       = 5
