# -----------------------------------------------------------------------------
# analog_weights.mk : analog weight partition settings
# -----------------------------------------------------------------------------

DESIGN              = analog_weights
RTL                 = rtl/common/*.sv rtl/analog/*.sv
SDC                 = constraints/analog_weights.sdc
MACROS              = fakeram_256x128 fakeram7_64x256
MACRO_ORIENTATIONS  = R0 MY

# Synthesis
SYNTH_PERIOD        = 1017.25

# Floorplan
FLOORPLAN_PY        = flow/levels/analog_weights_floorplan.py
CORE_HEIGHT         = 92.34
CORE_MARGIN         = 1.08
UTILIZATION         = 0.48
GROWTH              = 1.25
HOLD_BUFFER         = BUFx2_ASAP7_75t_L
HOLD_BUFFERS        = 5
MACRO_HALO          = 2.0
TAP_DISTANCE        = 25
BEAM_PIN_X          = 86

# Power grid
PDN_TCL             = flow/scripts/pdn.tcl

# Placement
PLACE_DENSITY       = 0.62
PLACE_PADDING       = 1
SCAN_CHAINS         = clk:0,1,2,3

# Routing
TOP_ROUTING_LAYER   = M6

export SYNTH_PERIOD MACRO_ORIENTATIONS CORE_HEIGHT CORE_MARGIN UTILIZATION GROWTH HOLD_BUFFER HOLD_BUFFERS \
       MACRO_HALO TAP_DISTANCE BEAM_PIN_X PLACE_DENSITY PLACE_PADDING SCAN_CHAINS \
       TOP_ROUTING_LAYER

# ECO: elem_ready reaches the clock gate of output slot 5 through four gates,
# and the gate's clock pin is clocked about 160 ps ahead of the mean arrival
# that the port's 610 ps budget counts from; sign-off read -14.0 ps at SS.
# A buffer on that clock pin alone gave the path 28 ps in a trial on the
# final database (+2.2 to +30.2 ps by the flow's timing).
ECO_SKEW_PINS       = u_output.g_slot[5].u_gate.u_icg/CLK
export ECO_SKEW_PINS
