# ---------------------------------------------------------------------------
# synth.tcl : generic synthesis count of the analog partition
# ---------------------------------------------------------------------------
yosys -import

set root     $::env(ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7

# macros and clock gate as blackboxes
read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -lib $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_slang --top analog_weights \
  $root/rtl/common/clock_gate.sv \
  $root/rtl/common/sram_256x128.sv \
  $root/rtl/common/sram_64x256.sv \
  {*}[glob $root/rtl/analog/*.sv]

synth -top analog_weights -flatten
tee -o stat.txt stat
