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
# Hold repair pads the SRAM inputs with HB4xp67 delay cells: the clean run
# at fd9df35 ended with 3,634 of them (371.5 um2) on 678 macro inputs, 5.4
# a pin, where five BUFx2 a pin (247 um2) had been allowed, and its final
# utilization was 51.5% against 48%. Six HB4xp67 a pin (415 um2) widen the
# core by about 3.8 um at the fixed height; the die's width comes from the
# lanes, so the die keeps its size.
HOLD_BUFFER         = HB4xp67_ASAP7_75t_R
HOLD_BUFFERS        = 6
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

# ECO: elem_ready reaches the clock gate of each output slot through four
# gates, and each gate's clock pin is clocked about 160 ps ahead of the mean
# arrival that the port's 610 ps budget counts from. A buffer on a gate's
# clock pin gives its enable path about 20 to 30 ps. Slot 5 alone was the
# worst of the earlier layout (sign-off -14.0 ps at SS); the rebuilt layout
# missed at slot 0 (-11.1 ps, which sizing could not mend in two rounds)
# with slots 1 to 4 at +1.0 to +4.6 ps. A buffer on slot 0's clock pin, tried
# on that database with its extraction, gave slot 0 +19.0 ps and left hold
# at +4.3 ps on the slot's own registers, which the ECO's hold repair then
# meets. So every slot's gate gets one.
ECO_SKEW_PINS       = $(foreach slot,0 1 2 3 4 5,u_output.g_slot[$(slot)].u_gate.u_icg/CLK)
export ECO_SKEW_PINS
