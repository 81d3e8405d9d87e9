export DESIGN_NAME = anoa_svc
export DESIGN_NICKNAME = anoa_svc
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/anoa_svc_func.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis at the slow corner against the core clock
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943

# the stock full and half adders map slow at the slow corner, so adders are left to abc
export ADDER_MAP_FILE =

# state registers keep their RTL coding, so that the RTL check can pair them by name
export SYNTH_ARGS = -noabc -nofsm
export ASAP7_USE_VT = LVT RVT SLVT
