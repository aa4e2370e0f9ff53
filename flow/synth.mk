export PLATFORM = asap7
export DESIGN_NAME = vrt
export DESIGN_NICKNAME = vrt

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(SYNTH_SDC)
export SYNTH_HDL_FRONTEND = slang

# slow corner, lvt first so that flops and clock buffers are lvt
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# the stock full and half adder map gave slow carry chains at 1.1 GHz
export ADDER_MAP_FILE =

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
