# -----------------------------------------------------------------------------
# inversion_lane.mk : inversion lane settings
# -----------------------------------------------------------------------------

DESIGN              = inversion_lane
RTL                 = rtl/common/*.sv rtl/lane/*.sv
SDC                 = constraints/inversion_lane.sdc
MACROS              = fakeram_256x128
MACRO_ORIENTATIONS  = R0 MY

# Synthesis
SYNTH_PERIOD        = 1017.25

# Floorplan
FLOORPLAN_PY        = flow/levels/inversion_lane_floorplan.py
CORE_WIDTH          = 77.76
CORE_MARGIN         = 1.08
UTILIZATION         = 0.53
GROWTH              = 1.25
HOLD_BUFFER         = BUFx2_ASAP7_75t_L
HOLD_BUFFERS        = 5
MACRO_HALO          = 2.0
BANK_CHANNEL        = 10.0
PORT_STRIP          = 10.0
TAP_DISTANCE        = 25

# Power grid
PDN_TCL             = flow/scripts/pdn.tcl

# Placement
PLACE_DENSITY       = 0.65
PLACE_PADDING       = 1
SCAN_CHAINS         = clk:0,1,2,3

# Routing
TOP_ROUTING_LAYER   = M6
# M2 and M3 derated further, which moves demand to M4 and M5, and the
# global-route repair aims below the slew and capacitance limits: in a trial
# from the same tree database, the first two detailed-routing passes took
# 41 min against 56 min (1,733 markers left against 2,301), and without the
# margin the lane's ECO rerouted the whole lane (about an hour on 8 threads)
# for 15 cells that global routing had left 0.4 to 16.3 ps over the slew
# limit (Slew-Aware Partition Views, section 6)
ROUTE_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4
ROUTE_SLEW_MARGIN   = 15
ROUTE_CAP_MARGIN    = 10

export SYNTH_PERIOD MACRO_ORIENTATIONS CORE_WIDTH CORE_MARGIN UTILIZATION GROWTH HOLD_BUFFER HOLD_BUFFERS \
       MACRO_HALO BANK_CHANNEL PORT_STRIP TAP_DISTANCE PLACE_DENSITY PLACE_PADDING SCAN_CHAINS \
       TOP_ROUTING_LAYER ROUTE_LAYER_ADJUSTMENTS ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN
