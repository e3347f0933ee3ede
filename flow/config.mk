# cfr_top on IHP SG13G2, for OpenROAD-flow-scripts

export CFR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CFR_FLOW := $(CFR_ROOT)/flow

# Design
export DESIGN_NAME = cfr_top
# The level names the build folders: cfr (one lane), cfr2l (two lanes) or cfr1k (one lane, one polar macro)
export CFR_LEVEL ?= cfr
export DESIGN_NICKNAME = $(CFR_LEVEL)
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(CFR_ROOT)/build/flow

export SYNTH_NETLIST_FILES ?= $(CFR_ROOT)/build/synth/$(CFR_LEVEL)/cfr_top.v
export SDC_FILE ?= $(CFR_ROOT)/constraints/cfr.sdc
# The flow unsets SDC_FILE after synthesis; the clock-tree hook reads it under this name.
export CFR_SDC := $(SDC_FILE)

# Memories, with views at both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# cfr1k keeps its polar store in one 1024x64 macro in place of two 512x64.
POLAR_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
ifeq ($(CFR_LEVEL),cfr1k)
POLAR_MACRO = RM_IHPSG13_1P_1024x64_c2_bm_bist
endif
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              $(POLAR_MACRO) \
              RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
# The flow repairs every corner it loads; sign-off judges slow and fast.
export CORNERS = slow fast

# Floorplan
# outline.tcl sets DIE_AREA and CORE_AREA from the netlist, so CORE_UTILIZATION stays unset. Each
# product keeps the die of its release (width and height in um).
export CFR_FROZEN_DIE_cfr = 2201.28 1693.44
export CFR_FROZEN_DIE_cfr2l = 2304.48 1772.82
export CFR_FROZEN_DIE_cfr1k = 2176.80 1674.54
export CFR_FROZEN_DIE = $(CFR_FROZEN_DIE_$(CFR_LEVEL))
export PRE_FLOORPLAN_TCL = $(CFR_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(CFR_FLOW)/floorplan.tcl
export MAKE_TRACKS = $(CFR_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(CFR_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(CFR_FLOW)/macros.tcl
export TAPCELL_TCL = $(CFR_FLOW)/rows.tcl
export PDN_TCL = $(CFR_FLOW)/pdn.tcl
# Synthesis leaves few buffers, so the floorplan's repair pass only sizes them.
export REMOVE_ABC_BUFFERS = 0
# Macros are placed by macros.tcl; the platform's halo only feeds the macro placer, which then finds
# nothing to move.
export MACRO_PLACE_HALO = 15 8

# The derivative's wider core takes six columns of spare groups, so that four lie within reach
# of any point (Spikenard-CFR plan, Two-lane derivative).
ifeq ($(CFR_LEVEL),cfr2l)
export CFR_SPARE_COLUMNS = 6
endif

# On cfr2l the tree builder left the lanes' gated branches 0.3 ns behind the ungated registers, so
# the standing tree is evened out before timing repair, in rounds judged by skew toward 0.15 ns
# (a register spread of 0.54 ns fell to 0.34 ns in the flow's report, runs/cfr2l.rst).
ifeq ($(CFR_LEVEL),cfr2l)
export CFR_TREE_EVEN ?= skew
export CFR_TREE_EVEN_SKEW ?= 0.15
endif

# After the evening the loader's and the twiddle requests' free registers and bank 2's write port
# still came 0.19 ns ahead of the register median, and set the core spread at 0.305 ns against 0.28.
# A branch more than 0.09 ns ahead gets a buffer in front of it (clock_pad.tcl, runs/cfr2l.rst).
ifeq ($(CFR_LEVEL),cfr2l)
export CFR_PAD_HALF ?= 0.09
endif

# On cfr1k's first layout the sequencer's iteration timer and twiddle 2's read register, each behind
# a synthesis gate, came 0.175 and 0.145 ns ahead of the register median, and the core spread was
# 0.303 ns against 0.28 (runs/cfr1k.rst). The same padding as on cfr2l serves.
ifeq ($(CFR_LEVEL),cfr1k)
export CFR_PAD_HALF ?= 0.09
endif

# Every wire between the modulator channel and the logic below the polar pair passes the pair's west
# end, and global routing ended a few tracks over capacity at that column, where Metal4 carries the
# vertical wires. Metal4 and Metal5 are a fifth used, so their reserve is cut from 0.15 to 0.05.
ifeq ($(CFR_LEVEL),cfr2l)
export CFR_UPPER_RESERVE ?= 0.05
endif

# On the pair's dies, wires between the modulator channel and the register port's corner met too few
# tracks in the die's margin east of the polar pair (28 for 24 on cfr), so the pair stands one gcell
# in from the core's edge, and the modulator output registers keep to a box by their pins during
# global placement (macros.tcl). cfr's upper layers keep the same reserve as cfr2l's.
ifneq ($(filter cfr cfr2l,$(CFR_LEVEL)),)
export CFR_POLAR_EAST_GAP ?= 7.2
export CFR_OUTPUT_BOX ?= 1
endif
ifeq ($(CFR_LEVEL),cfr)
export CFR_UPPER_RESERVE ?= 0.05
endif

# On cfr's new layout the register file's and sequencer's registers came up to 0.21 ns ahead of the
# median and the loader's 0.22 ns behind it (core spread 0.434 ns, lane 0.171 ns, flow's extraction),
# so early branches get the same padding as on cfr1k. Evened out as on cfr2l as well, the tree left
# the SRAM clocks less than 0.1 ns ahead of the registers.
ifeq ($(CFR_LEVEL),cfr)
export CFR_PAD_HALF ?= 0.09
endif

# With the register port's new synchronizer and counters, global routing of cfr and cfr2l ended a few
# edges over along the west side of the port's corner and at the south-west corner of u_polar0,
# where the corner's wires leave it, and padding could not spread the cells there into the corner,
# which the placer keeps for the port's own cells. The corner is released after global placement,
# so that padding and repair may use its free rows.
ifneq ($(filter cfr cfr2l,$(CFR_LEVEL)),)
export CFR_RELEASE_PORT_CORNER ?= 1
endif

# On cfr1k the wires between the logic below the polar macro and the rest of the block pass its west
# end, and the first global route ended one track over at its south-west corner, in the halo where
# no cell stands. The reserve on Metal4 and Metal5 is cut as on cfr2l (macros.tcl also keeps general
# logic from under the macro).
ifeq ($(CFR_LEVEL),cfr1k)
export CFR_UPPER_RESERVE ?= 0.05
endif

# Placement
# Pin constraints are not kept in the database, so they are set just before the pins are placed.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CFR_FLOW)/scan_tree.tcl
export PRE_IO_PLACEMENT_TCL = $(CFR_FLOW)/pins.tcl
# A released product keeps its release's ports, which the chip has routed to: the list in flow/pins
# places them at the floorplan, and pins.tcl then does not run.
ifneq ($(wildcard $(CFR_FLOW)/pins/$(CFR_LEVEL).tcl),)
export FOOTPRINT_TCL = $(CFR_FLOW)/pins/$(CFR_LEVEL).tcl
endif
export POST_GLOBAL_PLACE_TCL = $(CFR_FLOW)/global_placed.tcl
# Spare cells go in after placement repair, and ties.tcl then shares the tie cells by place, since
# placement repair leaves many with a single pin.
export POST_RESIZE_TCL = $(CFR_FLOW)/placed.tcl
# At 62% the logic gathers between the macro rows, which keeps the butterfly's wires short, and
# global routing still had no overflow.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# The timing-driven passes buffer against a rough placement, and their buffers stayed (4,700 cells);
# without them repair_design and the repair behind the tree buffer the legal placement.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Every port gets a buffer, so the port budgets see one known driver and load.
export DONT_BUFFER_PORTS = 0
# Repair aims 10% under the slew limit: sign-off's extraction read 0.818 ns on a register's long
# output net that the flow's estimate had just under the limit of 0.8 ns. On the global routes it aims
# 20% under (antennas.tcl), because sign-off extracts the slow corner at 1.12 times the nominal wire
# values, and a buf_1 that repair had left to drive 661 um read 0.93 ns there (cfr1k). At 20% from
# placement on, the extra buffers moved the clock trees and the core spread read 0.31 to 0.45 ns.
export SLEW_MARGIN = 10
export GRT_SLEW_MARGIN = 20

# Clock tree
# CTS_ARGS replaces the flow's separate tree settings, so Liberty's fanout limit of 8 is repeated here
# as a flag. The tree builder needs no buffer distance on this kit; at 100 um it built core_clk 34
# levels deep. The trunk gets its own rule in cts.tcl, so the builder applies none.
export CTS_ARGS = -sink_clustering_size 8 -apply_ndr none $(CFR_CTS_ARGS)
export PRE_CTS_TCL = $(CFR_FLOW)/cts_setup.tcl
# Hold into the SRAMs needs a margin beyond the flow's estimate.
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CFR_FLOW)/cts.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(CFR_FLOW)/route_setup.tcl
# The stock repair after global routing keeps no margin; antennas.tcl repairs with one instead.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(CFR_FLOW)/antennas.tcl
export POST_DETAIL_ROUTE_TCL = $(CFR_FLOW)/routed.tcl
# The routed clock tree is evened out, and slew mended, on sign-off's parasitics (clock_balance.tcl):
# sign-off reads the slow corner's wire capacitance at 1.12 times the extracted value, and the aims
# keep 0.025 ns and 0.015 ns under the plan's 0.28 ns and 0.15 ns for the steps after it (fill, the
# trunk ECO).
export CFR_SLOW_WIRE_SCALE = 1.12
export CFR_SPREAD_CORE_AIM ?= 0.255
export CFR_SPREAD_LANE_AIM ?= 0.135
export CFR_BALANCE_ROUNDS ?= 3

# Finishing
# Decap cells next to routed Metal1 break rule M1.b, so only plain fill goes in. The wide fillers
# come first: each filler's Activ stub beside the VSS rail counts as an abutted tie for the kit's
# latch-up rules, whose time grows with the number of stubs on a row.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FINAL_REPORT_TCL = $(CFR_FLOW)/final_checks.tcl
