export DESIGN_NAME = lonavala_tsi
export DESIGN_NICKNAME = lonavala_tsi
export PLATFORM = asap7

TSI_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(TSI_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TSI_ROOT)/design.json))
export VERILOG_TOP_PARAMS = LANES 2
export SDC_FILE = $(TSI_ROOT)/constraints/flow.sdc

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis
# the stock adder map and abc pass inside synth give slow arithmetic at this size; the speed script still maps
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(TSI_ROOT)/flow/synth_keep.tcl
