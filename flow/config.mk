# a2a_seq flow settings, by stage

DESIGN := a2a_seq
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# kit views
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_MASTER := fakeram_256x128
MACRO_LEFS := $(LEF_DIR)/$(MACRO_MASTER).lef
MACRO_LIBS := $(LIB_DIR)/$(MACRO_MASTER).lib
cell_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VT_FLAVORS := LVT SLVT
SS_LIBS := $(call cell_libs,SS,$(VT_FLAVORS))
FF_LIBS := $(call cell_libs,FF,$(VT_FLAVORS))

# synthesis
SYNTH_LIBS := $(SS_LIBS)
SYNTH_SEQ_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ADDER_MAP :=
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
ABC_PERIOD := 888
ABC_DRIVER := BUFx2_ASAP7_75t_L
ABC_LOAD := 3.898
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L
MIN_BUFFER := BUFx2_ASAP7_75t_L A Y
CLOCK_GATE := ICGx1_ASAP7_75t_L ENA:CLK:GCLK
CLOCK_GATE_MIN := 8

# floorplan
# The outline was fixed at RTL freeze from 54% starting utilization at 1.6:1 (runs/rtl_freeze.rst), and
# later netlists are placed in it unchanged. Die and core in um, lower left and upper right.
SITE := asap7sc7p5t
DIE_AREA := 0 0 261.02 164.758
CORE_AREA := 2.16 2.16 258.822 162.54

# macro row
MACRO_CHANNEL := 12
MACRO_ROW_SPAN := 188
MACRO_HALO := 2

# pins
PIN_LAYERS_EAST_WEST := M4 M6
PIN_LAYERS_SOUTH := M5 M7
CORNER_PINS := clk_core clk_net hclk scan_clk rst_core_n rst_net_n hresetn test_mode scan_en scan_capture_sel scan_in* scan_out*

# taps and power grid
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25

# scan
SCAN_EXCLUDE := u_clock_core.* u_clock_net.* u_clock_ahb.* u_reset_core.* u_reset_net.* u_reset_ahb.*
SCAN_TIE_GROUP := 32

# clock gates split by placement
GATE_GROUP := 24
GATE_SPAN := 40
GATE_MASTER := ICGx5_ASAP7_75t_SL
CORNER_WIDTH := 12
FREE_GATE := AND2x6_ASAP7_75t_SL A B Y
CLOCK_ROOTS := u_clock_core u_clock_net u_clock_ahb
CONTROLLER_SIZES := u_gate_pll:NAND2x2_ASAP7_75t_L u_gate_scan:NAND2x2_ASAP7_75t_L u_gate0:NAND2x2_ASAP7_75t_L \
  u_gate1:NAND2x2_ASAP7_75t_L u_merge:NAND2x2_ASAP7_75t_SL u_drive:INVx4_ASAP7_75t_SL u_join:INVx8_ASAP7_75t_SL
CORNER_CELLS := u_clock_core u_clock_net u_clock_ahb u_reset_core u_reset_net u_reset_ahb

# scan chains, stitched by placement
SCAN_CHAINS := 16
SCAN_BAND := 5.4
SCAN_NO_END := *.u_first
# scan_en tree by placement: leaf buffers of at most 16 SE pins, then 10, 8 and 8 a buffer up to one top
# buffer, and a trunk of repeaters at most 60 um apart from the southwest pin to it (doc/plan.rst, *Scan
# enable distribution*)
SCAN_ENABLE_TREE := BUFx6f_ASAP7_75t_L 16 BUFx8_ASAP7_75t_L 10 BUFx12f_ASAP7_75t_L 8 BUFx16f_ASAP7_75t_L 8
SCAN_ENABLE_TRUNK := BUFx16f_ASAP7_75t_L 60

# placement and repair
PLACE_DENSITY := 0.62
# Setup margin of every repair before routing. With none, release 1.0 lost 30 ps from global route to
# extraction (+0.1 to -30.3 ps) and needed 150 threshold swaps; 60 ps left +53 ps at global route on run
# trial-margin-60 for 0.1% more area (runs/closure_run.rst).
SETUP_MARGIN := 60
# fanout limit of the placement repair: the routed slew misses of runs clean-b5338d7 and incr-e986e9c sat only
# behind repair buffers with 63 and 67 loads, whose routed trees slowed the far edges past the 20% slew margin
MAX_FANOUT := 32
# Slew limit (ps) of every repair, the release goal of 80% of the kit's 320 ps. Under the kit's limit the
# global-route repair stopped at 256 ps on its estimate, and 92 long nets of run clean-c811015 then read 256
# to 315.5 ps on extraction, with 15 to 35% more wire capacitance than estimated (runs/read_select.rst).
MAX_SLEW := 256
MAX_SLVT_PCT := 35

# clock trees
CLOCK_RC_LAYER := M5
MACRO_CLOCK_PIN := clk
CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
CTS_OPTIONS := -sink_clustering_enable -repair_clock_nets -distance_between_buffers 50
# Gates whose latest flop is earlier than the domain's latest by more than the window get delay cells. At 40 ps
# the routed clk_core spread at SS was 81.5 ps on run incr-d1277f8, over the specification's 80, and its earliest
# sink sat behind a gate with three flops; 25 ps raised the earliest gate by 13 ps in the placement estimate
# (trial-balance-25, runs/closure_run.rst), and it also delays the write-data flops ahead of the macros, whose
# late macro clock left the routed hold at the write-data pins under 1 ps. At 25 the routed spread was 85.5 ps on
# run clean-fd4d76f, with single branches up to 30 ps off the estimate, so the window is 18.
BALANCE_WINDOW := 18
BALANCE_BUFFER := BUFx2_ASAP7_75t_SL
BALANCE_STEP := 12
BALANCE_ROUNDS := 5
HOLD_MARGIN := 15
# The kit's delay cells, which the platform's dont-use list bars with every other xp cell, are freed for the
# hold repairs alone: one HB4xp67 delays about as much as two and a half BUFx2 (28.6 against 11.0 ps at FF, lightly loaded).
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# hold margin of the scan_in paths in shift: HOLD_MARGIN and the 26 ps that sign-off read below the estimate
SCAN_IN_HOLD_MARGIN := 41

# routing
SLEW_MARGIN := 20
ROUTING_ADJUSTMENT := 0.25
ROUTE_ITERATIONS := 64
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
# The global router applies the clock layers to the trees' own nets only (join gate to clock gates), and
# M6 and M7 have about 60% of M4's and M5's resistance. The gate-to-flop nets stay on the signal layers.
MIN_CLOCK_LAYER := M6

# post-route clock spread repair: spread aimed at (ps, the specification allows 80), rounds, and the hold
# slack (ps) that a swapped gate's flops must keep
ECO_CLOCK_SPREAD := 74
ECO_CLOCK_ROUNDS := 3
ECO_CLOCK_HOLD := 5

# post-route threshold swaps: setup margin (ps) and rounds
ECO_SETUP_MARGIN := 25
ECO_ROUNDS := 4
# SLVT to LVT recovery after them: setup slack kept at SS (ps), batch sizes in cells
ECO_RECOVERY_MARGIN := 30
ECO_RECOVERY_BATCH := 400
ECO_RECOVERY_MIN_BATCH := 25

# post-route hold repair: endpoints under ECO_HOLD_MARGIN (ps) at SS or FF in any mode get a delay cell that
# lifts them to ECO_HOLD_TARGET on the session's estimate. The global-route repair leaves 15 ps, and routing
# took at least 17 ps from SRAM data pins of run17 (runs/eco_hold.rst). The 5 ps between margin and target
# cover the change from that estimate to the extraction of the rerouted nets.
ECO_HOLD_MARGIN := 5
ECO_HOLD_TARGET := 10

# fill and stream
FILL_KINDS := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
FILL_CELLS := $(foreach flavor,L SL,$(FILL_KINDS:%=%_ASAP7_75t_$(flavor)))
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeram.*
