export DESIGN_NAME = stanger_et
export DESIGN_NICKNAME = stanger_et
export PLATFORM = sky130hd
export PLATFORM_DIR = $(FLOW_BUILD)/platform

FLOW_DIR := $(PROJECT_ROOT)/flow
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

# design
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/stanger_et.sdc
export STANGER_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast

# synthesis: own script, kogge-stone carries, no full-adder cells (they made ripple chains)
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
# -noabc drops the generic abc at the end of yosys's fine stage, so the liberty abc of the own script is the only
# mapping. ABC_AREA = 1 gives that abc the flow's abc_area.script, which is ABC's delay mapper (map -B 0.9) with area
# recovery, then buffering and sizing. The speed script (ABC_AREA = 0) mapped the carries to maj3 chains and took the
# worst flop-to-flop path at synthesis from 6.76 to 14.44 ns (ss, no wires), and yosys's abc left in took it to 8.45
# ns (runs/, record synth-4)
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
# the period reaches abc as -D, which neither abc script reads
export ABC_CLOCK_PERIOD_IN_PS = 13333
export SYNTH_HIER_SEPARATOR = .
export CLOCK_GATE_MIN_FLOPS = 8
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 \
    sky130_fd_sc_hd__sedfxtp_1 sky130_fd_sc_hd__sedfxtp_2 sky130_fd_sc_hd__sedfxtp_4 \
    sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxbp_2

# floorplan: outline from the scanned netlist, own macro and pin placement, own grid
export UTILIZATION = 45
export ASPECT = 1.3
export MACRO_BAND_GAP = 60
export MACRO_CHANNEL = 60
export SRAM_EDGE_GRID = 6.9
export SRAM_EDGE_OFFSET = 0.8
export CHANNEL_MOUTH = 60
# core frozen at RTL freeze: the 45% starting utilization and the 1.3 ratio of that netlist
export FROZEN_CORE = 2881.90 2216.80
export DIE_AREA = 0 0 0 0
export CORE_AREA = 0 0 0 0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# scan: swap after the floorplan, stitch by location after the first global placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 8

# placement, with the wide cells padded before every legalization
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PADDING_TCL)
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
# 0.48 in place of 0.55: the time-surface logic between the bank SRAMs in the centre channel reached 48 to 62% cell area
# and 2,400 to 2,650 pins in a 100 um square, and every detailed route of it stalled there on met1 (route-5, route-7:
# 310 violations after 16 passes); at 0.48 the squares fell to 40 to 59% and 1,760 to 2,530 pins, and the detailed
# route ended without violations (place-8, route-8)
export PLACE_DENSITY = 0.48
# the placer's congestion estimate stayed at 1.3 through every inflation round and it fell back to its first
# result, while global routing of that placement overflowed by only 10 (met2), so the rounds are left out
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export PRE_RESIZE_TCL = $(PADDING_TCL)
# the sram inputs are held to 0.25 ns, and repair at the limit left them up to 0.04 ns over it after global routing
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_DETAIL_PLACE_TCL = $(PADDING_TCL)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PADDING_TCL)

# clock tree: the stock builder builds the apb clock's tree only, and the core clock's own tree is built after it;
# port budgets follow the tree, so the sdc is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/apb_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# routing: signals met1 to met4, clocks met3 and met4 (platform's fastroute.tcl)
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export GRT_LAYER_ADJUSTMENT ?= 0.2 0.2 0.2 0.2
export PRE_DETAIL_ROUTE_TCL = $(PADDING_TCL)
# detailed routing: a bound on the passes as a guard for the session's time. At a placement density of 0.55 the
# route stalled in the time-surface region (route-5: 335 violations after 14 passes; route-7: 310 after 17); at 0.48
# it fell to 88 by pass 9 and to 0 at pass 16, the last that the bound allows, in 55 minutes on 8 threads (route-8)
export DETAILED_ROUTE_END_ITERATION = 16
# no antenna rounds after detailed routing: each reruns the router's first passes over the whole block, and on a
# route with violations left they reopened the time-surface region every round (route-4); the repair after global
# routing keeps its margin, and the flow's check after routing reports what is left. route-7 started with two rounds
# set and had them turned off in the running route once its passes followed route-5 (runs/, record route-7)
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# in their place, rounds of the flow's own after the route (flow/antenna_round.tcl), which legalize the new diodes
# under the placement padding before their detailed route; on route-8's routed database one round took the nets
# over the antenna ratio from 181 to 28 in a route of nine passes (ant-3), and release-2 kept 25 after one round
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antenna_round.tcl
# three rounds in the route stage, then up to three in the ECO stage for what they leave. With one round in the
# route stage, the ECO stage's routes ran to their bound inside the time-surface region (runs/, record release-8)
export ANTENNA_ROUNDS = 3
export ECO_ANTENNA_ROUNDS = 3
# the ECO stage on the routed block (flow/eco.tcl, before filler placement): repair on parasitics extracted from the
# detailed route, a detailed route of the changed nets, the antenna rounds; its route has a bound of its own, since
# eco-5 needed 21 passes with 702 changed nets (runs/, record route)
export PRE_FILLCELL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_STAGE ?= 1
# the stage can first route the clock nets above the leaf buffers again on met3 and met4 (flow/clock_route.tcl).
# It is off: on release-10 its route on every layer ended with 2 met1 shorts in the time-surface patch that further
# routes did not clear (runs/, record clock-layers-4). Its met3-only pass stops after three passes, which left 54
# violations on release-9's block in 4 minutes where a fourth pass ran over 20 minutes
export CLOCK_ROUTE ?= 0
export CLOCK_ROUTE_END_ITERATION = 2
export ECO_ROUTE_END_ITERATION = 24
export ECO_SETUP_MARGIN = 0.05
# transitions within 10% of their limit: the flow's extraction read setup within 0.1 ns of sign-off's (runs/, record
# rc-1), while the 20% of the earlier stages would send nets between 0.8 and 1 ns back to the router
export ECO_SLEW_MARGIN = 10
# the specification's transition limit (the constraints' set_max_transition), the sizing rounds, and the buffer at a
# macro output over its load limit
export ECO_SLEW_LIMIT = 1.0
export ECO_SIZE_ROUNDS = 4
export ECO_MACRO_BUFFER = sky130_fd_sc_hd__buf_4
# an SRAM clock pin more than this (ns) ahead of the earliest register clock pin gets a delay cell ahead of its leaf
# driver; on release-6 bank 1's read clock led by 0.27 ns at ss, and the cell moved it from 4.077 to 4.593 ns (a
# probe with the cell unrouted), between the registers' 4.349 and 4.809 ns
export ECO_CLOCK_LEAD = 0.1
export ECO_CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s15_1
export ECO_HOLD_MARGIN = 0.05
# sram read data at 3 ns after the clock edge in the round's setup repair (specification, timing budgets)
export ECO_SRAM_MASTER = $(SRAM)
export ECO_SRAM_READ_NS = 3.0
export POST_FILLCELL_TCL = $(FLOW_DIR)/supplies.tcl

# antennas: own repair with margin after global routing, the flow's own after detailed routing
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# each diode after the first raises the allowed ratio of a sky130 gate by about 174 (6% of the 2,774 that one diode
# gives, from the technology LEF's ANTENNADIFFSIDEAREARATIO), so a 30% margin cost about five more diodes on every
# repaired net (4,935 in grt-11, up to 250 in one 100 um square); 10% costs under two, and the rounds after detailed
# routing repair what the detailed route leaves over the rule
export ANTENNA_RATIO_MARGIN ?= 10

# finishing: metal fill on met1 to met3 (see the platform's fill rules)
export USE_FILL = 1
# the fill rules cover the whole die; the fill in the keep-out is removed after the stage (release-2 had 179,635
# fill shapes on met1 to met3 there)
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill_keepout.tcl

export SKIP_REPORT_METRICS ?= 0

# power grid straps (derived from the static drop estimate in the specification)
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 40.0
export PDN_MET4_OFFSET = 20.0
export PDN_MET5_WIDTH = 3.2
export PDN_MET5_PITCH = 100.0
export PDN_MET5_OFFSET = 50.0
