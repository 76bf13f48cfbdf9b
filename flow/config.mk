PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_ROOT ?= $(PROJECT_ROOT)

# DESIGN
export DESIGN_NAME = snowdon_mcs
export DESIGN_NICKNAME = snowdon_mcs
export PLATFORM = asap7
export VERILOG_FILES = $(addprefix $(RTL_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# Mapped at the slow corner. The first threshold voltage named gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock adder map (FAx1, HAxp5) and yosys's own ABC pass give slow logic at this clock, so ABC maps every gate
# from the libraries.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# DFFHQx4 has no scan twin, so it joins the platform's list. The platform overwrites DONT_USE_CELLS, which is
# therefore passed on make's command line.
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# FLOORPLAN
# The outline frozen with the RTL, as die and core corners in um (specification, Floorplan). The floorplan stage
# places them as they are; the aspect and starting utilization below are what check_floorplan.tcl judges them by.
export FLOORPLAN_DIE = 0 0 311.850 124.740
export FLOORPLAN_CORE = 3.186 2.160 308.664 122.580
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT = 2.5
export MACRO_CHANNEL = 10.0
export MACRO_HALO = 1.0
export SOUTH_PIN_LAYERS = M5 M7
export WEST_PIN_LAYERS = M4 M6

# POWER GRID
export BUMP_PITCH = 50.0
export BUMP_PAD = 20.0

# SCAN
export SCAN_CHAINS = 32
export SCAN_CHAIN_MAX = 500

# PLACEMENT AND ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.60
