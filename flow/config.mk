export DESIGN_NAME = grado_dpd
export DESIGN_NICKNAME = grado_dpd
export PLATFORM = asap7

flow_dir := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
root_dir := $(patsubst %/,%,$(dir $(flow_dir)))

export VERILOG_FILES ?= $(sort $(wildcard $(root_dir)/rtl/*.sv))
export SDC_FILE = $(flow_dir)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# the stock adder map (FAx1, HAxp5) is too slow at 941 ps, so abc maps the adders
export ADDER_MAP_FILE =
# -nordff: otherwise Yosys merges the registers ahead of constant tables that it turns into ROMs (four here,
# the forgetting factor's and the reciprocal seed's among them) into the ROMs' read ports, and maps them as
# registers behind the tables. The comparison of the final netlist with the RTL then found no partner for
# them, and 1,033 registers in their cone differed (sign-off run of block-1, check rtl).
export SYNTH_ARGS = -noabc -nordff
# registers that synthesis must neither merge nor trim, for the same comparison (see the hook)
export SYNTH_CANONICALIZE_TCL = $(flow_dir)/scripts/synth_keep.tcl

macros = fakeram7_64x28 fakeram7_128x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
