export DESIGN_NAME     = julgoldite_ddc
export DESIGN_NICKNAME = julgoldite_ddc
export PLATFORM        = asap7

# sources, order and parameters come from the project's design file by way of the Makefile
export VERILOG_FILES      = $(FLOW_VERILOG_FILES)
export VERILOG_TOP_PARAMS = FE_ENGINES $(FE_ENGINES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_SDC)

# slow corner for mapping
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 941
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# the area script keeps every path to the clock target; the speed script, mapping the flat design
# against its single slowest path, left the datapath adders as ripple chains 64 ps short at placement
export ABC_AREA               = 1

# kit macros
MACRO_NAMES = fakeregfile_32x46 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

export SKIP_REPORT_METRICS = 1
