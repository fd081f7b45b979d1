# machine
export THREADS ?= 8
export CPUS ?= 0-7
# the detailed router took 57.6 min on 12 threads and 36.6 GB in run 13
export ROUTE_THREADS ?= 12
export ROUTE_CPUS ?= 0-11

# design
export TOP = auburn_pte
export DESIGN_JSON ?= $(ROOT)/design.json
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export CLOCK_PERIOD_PS = 888

# synthesis
export SYNTH_VT = L
export SYNTH_CORNER = SS
export SYNTH_DONT_USE = DFFHQx4_* DFFLQ* DFFASRHQN* ASYNC_DFF* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
export SYNTH_DELAY_TARGET_PS = 700
export SYNTH_EXTRA ?= -extra-map +/choices/kogge-stone.v
# registers with no reset that load a constant and stay flops (flow/synth.tcl):
# bit 18 of the reciprocal mantissa is always 1, and sign-off compares these
# registers with the RTL by name
export SYNTH_CONSTANT_REGISTERS = *bcast_mantissa_copy *recip_m_saved*
export SYNTH_DRIVER = BUFx2_ASAP7_75t_L
export SYNTH_LOAD_FF = 3.9

# floorplan
export CORE_UTILIZATION = 54
export UTILIZATION_TOLERANCE = 1.0
# release 1.2's cell area grew 11.2% from scan replacement to the clock tree in
# its first build (run 30, attempt 1), against 8.1% to the routed block in run 13
export CELL_AREA_GROWTH = 1.112
export DIE_ASPECT = 1.5
# sized on release 1.2's first gated synthesis (doc/floorplan.rst, Outline)
export DIE_WIDTH = 157.68
export DIE_HEIGHT = 236.52
export DIE_MARGIN = 2.16
export MACRO_HALO = 2.16
export CORR_RAM_CHANNEL = 21.6
# the register port's mgmt_clk registers sit in a band this deep along the north
# edge, behind their pins (flow/place.tcl)
export REGISTER_PORT_BAND_UM = 10.8
export WEST_PIN_LAYER = M6
export NORTH_PIN_LAYER = M5
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# power grid
export SUPPLY_PIN_LAYERS = M8 M9
export SUPPLY_TOP_LAYER = M9

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_LAYER = M4
export ROUTING_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2
export ROUTE_END_ITERATION = 64

# routed ECO: flavour swaps only, RVT for hold where setup keeps this margin
export ECO_VT = R
export ECO_HOLD_SETUP_MARGIN_PS = 60
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# clock tree
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_size 20 -sink_clustering_max_diameter 50
# clock slews are mostly wire and hardly change with the corner (run 13 routed:
# 69.6 ps at SS, 66.2 at TT, 67.1 at FF), so the target at SS keeps 10 ps under
# sign-off's 60 ps at TT
export CTS_SLEW_SS_PS = 50
# before global routing, clock buffers whose loads see more than this at SS are
# split in two, for at most this many rounds (flow/grt.tcl)
export CLOCK_SPLIT_SS_PS = 45
export CLOCK_SPLIT_ROUNDS = 4
# detailed routing takes setup from global routing's estimate (10.4 ps in run
# 37, 2.2 ps in run 38), so repair before routing aims this far above zero
export SETUP_MARGIN_PS = 10
export HOLD_MARGIN_PS = 10

# scan
export SCAN_CHAINS = 8
export SCAN_MGMT_CHAIN = 7
# chains run in bands this high, one clock gate after another within a band
# (flow/stitch.tcl)
export SCAN_BAND_UM = 40

# placement
export PLACE_VT = L SL
export SLVT_PLACE_BUDGET_PCT = 20
export PLACE_DENSITY = 0.62

# repair keeps slew and load this far (%) under their limits, because routed
# parasitics added 126 slew misses to global route's 78 in run 13
export SLEW_MARGIN_PCT = 20
export CAP_MARGIN_PCT = 20
export CLONE_MAX_SINKS = 24
export HIGH_FANOUT = 64
export BUFFER_TREE_FANOUT = 24
export BUFFER_TREE_CELL = BUFx4_ASAP7_75t_L
export CLONE_PATTERNS = *bcast_* *lane_en_* *u_lane_array.*
export LANE_ARRAY_PATTERNS = *u_lane_array.* *u_broadcast.*
