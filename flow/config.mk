export DESIGN_NAME = doppler_engine
export DESIGN_NICKNAME = doppler_engine
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = flow/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# slow corner, low threshold first
export CORNER = WC
export ASAP7_USE_VT = LVT

# mapping for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# unit boundaries kept for area reports and the floorplan
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_keep.tcl
export SYNTH_KEEP_UNITS = kasai_front bulk_phase phase_histogram tile_store unwrapper engine_control
