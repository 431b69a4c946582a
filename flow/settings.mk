# Flow settings

DESIGN ?= kathakali_eqt
BUILD_DIR ?= build/$(DESIGN)

# Every OpenROAD and Yosys run is pinned to this many threads.
THREADS ?= 8

# Kit views
# Sign-off reads the layout with the flow platform's technology and cell LEFs,
# so the database is built from the same two files.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB ?= $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
VIEW_DIR ?= $(BUILD_DIR)/views

# Probe, bleeder and low-power cells are kept out as in the platform. Flops
# with a QN output, the enable flop and the dual-reset flops are kept out too,
# so that every register has a plain scan twin.
DONT_USE ?= sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* \
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfbbn_* \
  sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*

# Constraints
# The constraint files take over from the scratch SDC as soon as they exist.
FUNC_SDC ?= constraints/$(DESIGN)_func.sdc
SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc
FLOW_SDC ?= $(firstword $(wildcard constraints/$(DESIGN)_flow.sdc) $(wildcard $(FUNC_SDC)) $(BUILD_DIR)/scratch.sdc)

# Synthesis
# The file list comes from design.json where it exists.
SYNTH_RTL ?= $(shell test -f design.json && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(SYNTH_RTL)),)
SYNTH_RTL := $(sort $(wildcard rtl/*.v))
endif
SYNTH_TOP_PARAMS ?= LANES=2
# ABC's delay target in picoseconds
SYNTH_PERIOD_PS ?= 8000
# Adders keep Yosys's own Brent-Kung carry tree and are never mapped to fa_1
# cells, since a ripple at 1.2 ns a bit does not fit a 12.2 ns stage at the
# slow corner. A Kogge-Stone map (+/choices/kogge-stone.v) gained 0.5 ns for
# 26,000 more cells.
SYNTH_ADDER_MAP ?=
# Booth multipliers, 8,000 cells fewer than without at the first synthesis.
SYNTH_BOOTH ?= 1
# ABC maps with area recovery under a delay target of 8,000 ps, two thirds of
# the slow-corner clk_core period, which leaves the rest for wires and for paths
# that cross units. At the full period the placed design missed by 2.3 ns, and
# the cut-based mapper (&nf) built 19 ns carry chains (runs/10).
SYNTH_ABC_SCRIPT ?= flow/abc_area.script
# The burst map loader decodes map_data, which arrives 6.1 ns into the cycle,
# so it is mapped under a target of 4,000 ps.
SYNTH_FAST_UNITS ?= u_map_loader
SYNTH_FAST_PERIOD_PS ?= 4000
# ABC's input drive and output load, those of a typical internal net.
SYNTH_ABC_DRIVER ?= sky130_fd_sc_hd__buf_2
SYNTH_ABC_LOAD_FF ?= 5
SYNTH_TIE ?= sky130_fd_sc_hd__conb_1

# Floorplan
# The outline is computed from the netlist until RTL freeze. To freeze it,
# set FLOOR_DIE to the width and height that floorplan.log reports.
FLOOR_DIE ?= 5721.48 1145.12
FLOOR_UTILIZATION ?= 45
FLOOR_ASPECT ?= 5
# Core margin, 22 sites by 4 rows, leaves room for the pins and the strap ends.
FLOOR_MARGIN_X ?= 10.12
FLOOR_MARGIN_Y ?= 10.88
# Channel between a macro's port 1 and the core edge: 15 rows, for the read
# register, the address drivers and 45 horizontal tracks (doc/floorplan.rst).
FLOOR_EDGE_CHANNEL ?= 40.8
# 1 puts the report SRAMs in the south row west of lane 0's banks.
FLOOR_REPORT_SOUTH ?= 1
# Space between neighbouring SRAMs, for their side pins and pin drivers.
FLOOR_MACRO_GAP ?= 60.26
# Space between a lane's two banks, holding that lane's 50 demapper pins.
FLOOR_LANE_GAP ?= 92
# Space between the two lanes' bank pairs at the south centre.
FLOOR_CENTRE_GAP ?= 184
# Halo kept free of cells around each macro, for pin access.
FLOOR_HALO_X ?= 5.52
FLOOR_HALO_Y ?= 5.44
# SRAM top edges are placed 0.8 um above a multiple of 6.9 um, a position at
# which the macro pins were seen to route.
FLOOR_SRAM_STEP ?= 6.9
FLOOR_SRAM_LIFT ?= 0.8
# Pin pitches in routing tracks (met2 on north and south, met3 on west and east).
FLOOR_PIN_TRACKS_NS ?= 3
FLOOR_PIN_TRACKS_WE ?= 3
FLOOR_PIN_LAYER_NS ?= met2
FLOOR_PIN_LAYER_WE ?= met3
FLOOR_MIN_LAYER ?= met1
FLOOR_MAX_LAYER ?= met5

# Power grid
# met4 and met5 straps, sized for a 3% drop with the feed at the strap ends
# (doc/floorplan.rst). Offsets put the first strap a quarter pitch in.
PDN_RAIL_WIDTH ?= 0.48
PDN_M4_WIDTH ?= 1.6
PDN_M4_PITCH ?= 55.2
PDN_M4_OFFSET ?= 13.8
PDN_M5_WIDTH ?= 1.6
PDN_M5_PITCH ?= 54.4
PDN_M5_OFFSET ?= 13.6
# Taps every 13 um keep every cell within the 15 um well-tap rule.
PDN_TAP_CELL ?= sky130_fd_sc_hd__tapvpwrvgnd_1
PDN_TAP_DISTANCE ?= 13

# Scan
SCAN_CHAINS ?= 8
SCAN_LOCKUP_CELL ?= sky130_fd_sc_hd__dlxtn_1
# The scan enable reaches the flops through a tree of buffers with this many
# loads each, built at the swap.
SCAN_EN_BUFFER ?= sky130_fd_sc_hd__buf_4
SCAN_EN_FANOUT ?= 48
# Chain ends must lie within this distance of the west core edge.
SCAN_WEST_REACH ?= 600
# Column width of the serpentine order inside one domain's run.
SCAN_COLUMN ?= 40

# Placement
# Target density of the global placer. Standard cells fill 17% of the core
# outside the macros; at 0.55 they crowded between report_ram1 and the lanes,
# and global routing overflowed there (runs/08). 0.33 is the placer's figure
# for half the free area; placed without timing weights, the probe route then
# had 15 overflowed edges (runs/10), but placed with them it still overflowed
# between report_ram1 and coef_bank0 until the report SRAMs moved (runs/11).
PLACE_DENSITY ?= 0.33
# Cells in congested bins are inflated during global placement.
PLACE_ROUTABILITY ?= 1
# The global placement script; CI names flow/ci_global_place.tcl
GLOBAL_SCRIPT ?= flow/global_place.tcl
# On-chip variation at placement, 10% on the SRAMs, which have a typical view only.
PLACE_OCV ?= 0.05
PLACE_MACRO_OCV ?= 0.10
# One site each side of conb_1, which breaks npc.2 beside some cells.
PLACE_TIE_PADDING ?= 1
# Port buffers, the same strength as the drivers that the limits assume.
PLACE_PORT_BUFFER ?= sky130_fd_sc_hd__buf_4
PLACE_IMAGE_WIDTH ?= 2400
# The clk_ts logic and its reset synchronizer stand in a square of this side
# at the east core edge, this far in from the edge.
PLACE_TS_UNITS ?= u_timestamp u_reset_ts
PLACE_TS_SQUARE ?= 200
PLACE_TS_EDGE ?= 10

# Detailed placement
# An SRAM input whose driver stands further than this many um from the pin
# gets a buffer of this master beside the pin.
DPL_SRAM_DRIVER_REACH ?= 100
DPL_SRAM_DRIVER ?= sky130_fd_sc_hd__buf_4
# Nets whose driver moves beside its latest input (the classifier's issue
# gate, runs/14)
DPL_LATE_GATHER_NETS ?= fifo_pop
# Gates within this many um of the net's driver move with it.
DPL_LATE_GATHER_NEAR ?= 100
# The timestamp unit's inputs leave the placer's buffer trees laid for the
# unit's old place where the tree has at most this many loads.
DPL_TS_TREE_LOADS ?= 64
# Registers kept above the south macro row (the lanes' output rows, whose
# gated clock trees spanned 600 um when some stood in the edge channel)
DPL_BAND_REGISTERS ?= u_lane0/u_output/rows* u_lane1/u_output/rows*

# Checks
# Asynchronous input pins, bounded by set_max_delay in the constraints
CHECK_ASYNC_PORTS ?= rst_core_n rst_smp_n rst_fab_n rst_ts_n
# Utilization at the floorplan may differ from FLOOR_UTILIZATION by this many
# points, which whole rows and sites account for.
CHECK_UTIL_TOLERANCE ?= 1.0

# Clock tree
# From the tree on, repair works at the slow and fast corners together.
FAST_LIB ?= $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CTS_ROOT_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
CTS_BUFFERS ?= sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# Leaf clusters of 30 flops within 60 um keep the leaf nets short.
CTS_CLUSTER_SIZE ?= 30
CTS_CLUSTER_DIAMETER ?= 60
# Buffers every 500 um in the trees that the tree builder makes. At its
# default spacing a stock tree over the 5.7 mm strip took 5 ns of insertion
# at the slow corner.
CTS_BUFFER_DISTANCE ?= 500
# clk_core and clk_fab run on trunks of clkinv_16 with a hop every 700 um,
# which takes 0.3 to 0.5 ns at the slow corner with its taps. A tap every
# 175 um, and one more for each 300 registers of the column, feeds the
# regional tree of its column. Clock gates get taps of their own. Taps are
# lined up by clkbuf_4 pads of about 0.2 ns each.
CTS_TRUNK_CLOCKS ?= clk_core clk_fab
CTS_TRUNK_INVERTER ?= sky130_fd_sc_hd__clkinv_16
CTS_TRUNK_SPACING ?= 700
CTS_TRUNK_COLUMN ?= 175
CTS_TRUNK_TAP_SINKS ?= 300
CTS_TRUNK_TAP_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
CTS_TRUNK_TAP_INVERTER ?= sky130_fd_sc_hd__clkinv_8
CTS_TRUNK_GATE_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
CTS_TRUNK_GATE_INVERTER ?= sky130_fd_sc_hd__clkinv_16
CTS_TRUNK_PAD_BUFFER ?= sky130_fd_sc_hd__clkbuf_4
CTS_TRUNK_PAD_STEP ?= 0.2
CTS_TRUNK_ROUNDS ?= 3
# A clock gate with up to this many registers drives them through one buffer,
# where their pins span at most CTS_GATE_FLAT_SPAN um (half-perimeter). Wider
# groups keep the tree builder's leaves: flat groups of up to 1,200 um gave
# 2,144 clock pins over 150 ps at tt (runs/13).
CTS_GATE_FLAT ?= 64
CTS_GATE_FLAT_SPAN ?= 150
# A tree's root buffer that drives more than CTS_FOLD_FAR_LOADS loads is
# folded into its tap or gate only where it stands within CTS_FOLD_REACH um
# of it (Manhattan).
CTS_FOLD_REACH ?= 150
CTS_FOLD_FAR_LOADS ?= 8
# Registers of one leaf are split into groups of at most this span (um,
# half-perimeter); a group that does not fit within it together with the
# leaf's driver gets a buffer of its own.
CTS_LEAF_SPAN ?= 250
CTS_LEAF_SPLIT_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
# A far group's clone hangs on the net in front of its leaf only where that
# net drives at most this many loads; otherwise a CTS_LEAF_SPLIT_BUFFER
# follows the leaf's driver.
CTS_LEAF_CLONE_LOADS ?= 4
# An inverting tap that drives more than this many loads after the fold gets
# the stronger inverter.
CTS_TAP_STRONG_LOADS ?= 8
CTS_TAP_STRONG_INVERTER ?= sky130_fd_sc_hd__clkinv_16
# Registers clocked through a CTS_EARLY_BUFFER of their own, driven from the
# net CTS_EARLY_LEVELS stages above their leaf, for setup (useful skew,
# runs/13 and runs/14).
CTS_EARLY_REGISTERS ?= u_lane1/write_valid_18_reg
CTS_EARLY_LEVELS ?= 1
CTS_EARLY_BUFFER ?= sky130_fd_sc_hd__clkbuf_4
# clk_core and clk_fab mean arrivals are matched within 50 ps at the slow corner.
CTS_BALANCE_BUFFER ?= sky130_fd_sc_hd__clkbuf_16
CTS_BALANCE_TOLERANCE ?= 0.05
CTS_BALANCE_STEPS ?= 12
# Roots of the small trees are padded towards the clk_core mean at the slow
# corner (review finding R7), keeping their latest register below the ceiling.
CTS_PORT_PAD_CLOCKS ?= clk_smp clk_ts
CTS_PORT_PAD_BUFFER ?= sky130_fd_sc_hd__clkbuf_8
CTS_PORT_PAD_TARGET ?= 0.5
CTS_PORT_PAD_CEILING ?= 2.8
CTS_PORT_PAD_STEPS ?= 16
# Leaves more than this far ahead of their tree's latest register are delayed,
# for up to this many rounds of one buffer each.
CTS_SKEW_TARGET ?= 0.4
CTS_SKEW_ROUNDS ?= 5
CTS_SETUP_MARGIN ?= 0.05
CTS_HOLD_MARGIN ?= 0.1

# Scan shift repair, after the tree
# Setup margin for the reset paths of shift mode, repaired on placement parasitics
SHIFT_SETUP_MARGIN ?= 0.4

# Global routing
GRT_MIN_LAYER ?= met1
GRT_MAX_LAYER ?= met5
# Clock nets on met3 to met5: on global-route parasitics the trunks' latest
# clk_core register arrived 3.954 ns at ss with clock nets from met1, and
# 3.570 ns with met3 to met5 (runs/07).
GRT_CLOCK_MIN_LAYER ?= met3
# Share of each layer's tracks kept back, met1 to met5
GRT_ADJUSTMENTS ?= 0.45 0.35 0.2 0.15 0.15
GRT_ITERATIONS ?= 100
GRT_REPAIR_ITERATIONS ?= 3
GRT_SETUP_MARGIN ?= 0.05
GRT_HOLD_MARGIN ?= 0.1
# Slew and capacitance are repaired this many percent inside their limits, for
# the step from global-route to extracted parasitics: in run 13, 2,953 pins
# at ss were over 0.5 ns after the ECO's own repair (runs/13).
GRT_SLEW_MARGIN ?= 10
GRT_CAP_MARGIN ?= 10
GRT_DIODE ?= sky130_fd_sc_hd__diode_2
# Diodes go in at global route, so that the detailed route starts with few
# antenna faults; 0 leaves them to the detailed route's rounds. With no
# overflow left, one iteration took 1,783 nets to 782 in about a minute, and
# the detailed route found 601 (runs/12).
GRT_ANTENNA_ITERATIONS ?= 5
GRT_ANTENNA_MARGIN ?= 30

# Detailed routing
# The routing stages run alone on the machine, so they take more threads than
# the rest of the flow. The count is pinned, since the router's result depends
# on it.
ROUTE_THREADS ?= 14
ROUTE_SEED ?= 42
ROUTE_ITERATIONS ?= 64
ROUTE_ANTENNA_ROUNDS ?= 3

# ECO on the routed database
# Two rounds: the second reads the wires that the first one's repair could not
# see (run 14 left 564 slew misses at ss on them and on diode-laden nets) and
# the shift-mode hold of the first one's result. In the release run of run 13
# a second round rerouted 748 nets and left 49 routing violations after 64
# iterations; a round now stops early where nothing is left to mend.
ECO_ROUNDS ?= 2
# Taps of the trunk clocks are lined up again on the routed wires until the
# late arrivals of each clock's registers at ss spread over at most
# ECO_SKEW_TARGET ns, one pad per step, each step narrowing the spread by at
# least ECO_SKEW_GAIN ns.
ECO_SKEW_TARGET ?= 0.5
ECO_SKEW_GAIN ?= 0.005
ECO_SKEW_STEPS ?= 16
# Hold margins of the ECO's repair and count, in both modes: in run 18 the
# ECO's extraction left no endpoint below 20 ps of hold in shift, where
# sign-off read -0.004 ns at ff (map_data[28] to u_map_loader/start[28]).
ECO_HOLD_MARGIN ?= 0.05
# Setup margin of the ECO's repair and count: on run 17's worst path the ECO's
# extraction read +0.012 ns where sign-off read -0.020 ns (runs/17).
ECO_SETUP_MARGIN ?= 0.05
# Slew and capacitance margins of the ECO's repair, in percent of the limits
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
# Diode rounds after the ECO's reroute
ECO_ANTENNA_ROUNDS ?= 3
# A pin that still breaks an antenna rule after the diode rounds gets this
# buffer beside it, where its functional setup slack keeps this room (ns).
ECO_ANTENNA_BUFFER ?= sky130_fd_sc_hd__buf_8
ECO_ANTENNA_SETUP_ROOM ?= 0.3
# An endpoint below this hold slack in scan shift (ns) gets this delay cell in
# front of it, where its functional setup slack keeps the room (ns).
ECO_SHIFT_HOLD_MARGIN ?= 0.05
ECO_SHIFT_HOLD_CELL ?= sky130_fd_sc_hd__dlygate4sd1_1
ECO_SHIFT_SETUP_ROOM ?= 1.0
# Delay cells from the shortest to the longest: one on a failing setup path
# takes the shortest before it whose output keeps ECO_HOLD_MARGIN of hold.
ECO_DELAY_CELLS ?= sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1
# Extraction of the routed wires: the kit's OpenRCX rules of each RC corner
# and its contact resistances in ohms, as sign-off reads them.
ECO_RCX_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
ECO_CUT_OHMS ?= mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
# Buffers that the ECO's slew, capacitance and setup repairs may not insert,
# since the nets that they drive are routed only after the repair.
# In run 16, 28 of the 54 drivers of the pins left over the slew limit at ss
# were buf_6 wire buffers that the repair had sized so, 300 to 730 um from
# their loads (runs/17); buf_4, buf_6 and clkbuf_4 are barred too.
ECO_WEAK_BUFFERS ?= sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 \
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
# Passes of larger drivers in each round, each read from a new extraction
ECO_STRENGTHEN_PASSES ?= 2
# A net over the slew limit whose driver is the largest of its family gets
# this buffer part way to its far loads.
ECO_SPLIT_BUFFER ?= sky130_fd_sc_hd__buf_12
# Repeaters go along the routed wire of a net over the slew limit behind the
# largest driver, one for each ECO_REPEATER_SPACING um of wire less one. At
# ss a clkbuf_16 gave 0.38 ns at its output and 0.55 ns at the far end of
# 1.3 mm of routed clock wire (0.25 pF, 600 um of it on met2), so about
# 800 um leaves room on a resistive layer (runs/25). Clock nets take
# ECO_CLOCK_REPEATER.
ECO_REPEATER_SPACING ?= 800
ECO_CLOCK_REPEATER ?= sky130_fd_sc_hd__clkbuf_16

# Skew of the CTS-built trees on the routed wires
# The tree builder balances gated branches against free ones coarsely. In
# run 27, clk_smp's free branch (the pair packer, next to the pin) reached
# its registers at 1.85 ns at ss and the gated FIFO rows at up to 2.46 ns,
# 0.61 ns against the limit of 0.6. The stage pads the earliest branch, as
# the ECO lines up the trunk taps, until the late arrivals of each clock in
# SKEW_CLOCKS spread over at most SKEW_TARGET ns.
SKEW_CLOCKS ?= clk_smp
SKEW_TARGET ?= $(ECO_SKEW_TARGET)
SKEW_GAIN ?= $(ECO_SKEW_GAIN)
SKEW_STEPS ?= 8
SKEW_PAD_BUFFER ?= $(CTS_TRUNK_PAD_BUFFER)

# Sign-off
# Checks that the sign-off run may start side by side
SIGNOFF_JOBS ?= 14

# Fill and stream-out
FINAL_FILL_CELLS ?= sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
# The kit's own cell layouts, which its decks take as reference
STREAM_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINAL_CELL_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
