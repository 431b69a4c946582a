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
FLOW_SDC ?= $(firstword $(wildcard constraints/$(DESIGN)_flow.sdc) $(wildcard $(FUNC_SDC)) $(BUILD_DIR)/scratch.sdc)

# Synthesis
# The file list comes from design.json where it exists.
SYNTH_RTL ?= $(shell test -f design.json && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(SYNTH_RTL)),)
SYNTH_RTL := $(sort $(wildcard rtl/*.v))
endif
SYNTH_TOP_PARAMS ?= LANES=2
# ABC maps against the slow-corner clk_core period in picoseconds.
SYNTH_PERIOD_PS ?= 12207
# Adders keep Yosys's own Brent-Kung carry tree and are never mapped to fa_1
# cells, since a ripple at 1.2 ns a bit does not fit a 12.2 ns stage at the
# slow corner. A Kogge-Stone map (+/choices/kogge-stone.v) gained 0.5 ns for
# 26,000 more cells.
SYNTH_ADDER_MAP ?=
# Booth multipliers, 8,000 cells fewer than without at the first synthesis.
SYNTH_BOOTH ?= 1
# Delay-driven ABC mapping with gate sizing, in place of the built-in script,
# whose maj3 chains missed clk_core by 6.4 ns.
SYNTH_ABC_SCRIPT ?= flow/abc_delay.script
# ABC's input drive and output load, those of a typical internal net.
SYNTH_ABC_DRIVER ?= sky130_fd_sc_hd__buf_2
SYNTH_ABC_LOAD_FF ?= 5
SYNTH_TIE ?= sky130_fd_sc_hd__conb_1

# Floorplan
# The outline is computed from the netlist until RTL freeze. To freeze it,
# set FLOOR_DIE to the width and height that floorplan.log reports.
FLOOR_DIE ?=
FLOOR_UTILIZATION ?= 45
FLOOR_ASPECT ?= 5
# Core margin, 22 sites by 4 rows, leaves room for the pins and the strap ends.
FLOOR_MARGIN_X ?= 10.12
FLOOR_MARGIN_Y ?= 10.88
# Channel between a macro's port 1 and the core edge: 15 rows, for the read
# register, the address drivers and 45 horizontal tracks (doc/floorplan.rst).
FLOOR_EDGE_CHANNEL ?= 40.8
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
# Chain ends must lie within this distance of the west core edge.
SCAN_WEST_REACH ?= 600
# Column width of the serpentine order inside one domain's run.
SCAN_COLUMN ?= 40

# Placement
# Target density of the global placer; with 45% utilization counted with the
# macros, the cells alone would spread over the whole core.
PLACE_DENSITY ?= 0.55
# On-chip variation at placement, 10% on the SRAMs, which have a typical view only.
PLACE_OCV ?= 0.05
PLACE_MACRO_OCV ?= 0.10
# One site each side of conb_1, which breaks npc.2 beside some cells.
PLACE_TIE_PADDING ?= 1
# Port buffers, the same strength as the drivers that the limits assume.
PLACE_PORT_BUFFER ?= sky130_fd_sc_hd__buf_4
PLACE_IMAGE_WIDTH ?= 2400

# Checks
# Utilization at the floorplan may differ from FLOOR_UTILIZATION by this many
# points, which whole rows and sites account for.
CHECK_UTIL_TOLERANCE ?= 1.0
