included_goal := $(.DEFAULT_GOAL)

THREADS ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SDC ?= constraints/ipp.sdc
LAYOUT_DIR ?= build/layout

KIT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB ?= $(KIT_LIB_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_KIT_LIB ?= $(KIT_LIB_DIR)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF ?= $(KIT_LIB_DIR)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SC_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# synthesis
SYNTH_DIR ?= build/synth
SYNTH = SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) \
	SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) \
	gatesyn tools/synth.tcl

$(SYNTH_DIR)/ipp.v: $(RTL_FILES) $(SDC) tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@

.PHONY: synth
synth: $(SYNTH_DIR)/ipp.v

# the ECO's patched RTL, whose rule stands in the Makefile
ECO_SYNTH = SYNTH_DIR=$(ECO_DIR)/synth SYNTH_THREADS=$(THREADS) RTL_FILES="$(addprefix $(ECO_DIR)/src/,$(RTL_FILES))" \
	SDC_FILE=$(SDC) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) \
	gatesyn tools/synth_eco1.tcl

# release 1.3: the power-patched copy of the ECO's sources, by the ECO's script
LP_SYNTH = SYNTH_DIR=$(LP_DIR)/synth SYNTH_THREADS=$(THREADS) RTL_FILES="$(addprefix $(LP_DIR)/src/,$(RTL_FILES))" \
	SDC_FILE=$(SDC) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) \
	gatesyn tools/synth_eco1.tcl

# release 1.4: the power-patched sources with the revision field, by the
# ECO's script; the field's tie cells are instantiated in the RTL and kept
TO_SYNTH = SYNTH_DIR=$(TO_DIR)/synth SYNTH_THREADS=$(THREADS) RTL_FILES="$(TO_RTL_FILES)" \
	SDC_FILE=$(SDC) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) \
	gatesyn tools/synth_eco1.tcl

# the metal-only trial on release 1.4: its changed RTL, synthesized alone for
# the sign-off comparison with the changed netlist
TT_SYNTH = SYNTH_DIR=$(TT_DIR)/synth SYNTH_THREADS=$(THREADS) RTL_FILES="$(TT_RTL_FILES)" \
	SDC_FILE=$(SDC) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) \
	gatesyn tools/synth_eco1.tcl

# place and route
PNR_BATCH = laypnr -no_init -no_splash -threads $(THREADS) -exit

# simulation
SIM = poppy sim --top ipp_tb

# the directed cases of release 1.6's abort and stream repair, one run a case
REPAIR_SIM = poppy sim --top repair_tb --threads 2

# four-state checks of the RTL, and of netlists on the kit's functional cell models
RESET_X_SIM = poppy sim --top reset_x_tb --threads $(THREADS)
SCAN_SHIFT_SIM = poppy sim --top scan_shift_tb --threads $(THREADS) -nospecify -DFUNCTIONAL -DUNIT_DELAY=

# the RTL from a drawn start: every register and memory inside ipp in two
# states, drawn from the seed that the check puts in place of {seed}
RESET_RANDOM_SIM = poppy sim --top reset_random_tb --threads $(THREADS) --two-state-module ipp --two-state=random:{seed}

# equivalence
# scan_out is tied low in the RTL and driven by the chains after layout, so
# it is left out of both sides, and function holds both test controls low
EQUIV_DIR ?= build/equiv
PLACED_NETLIST ?= $(LAYOUT_DIR)/place.v
EQUIV = python3 tools/equiv.py --lib $(SLOW_LIB) --lib $(SRAM_KIT_LIB) --clock clk --clock aclk \
	--hold scan_en=0 --hold test_mode=0 --remove scan_out --threads $(THREADS) --budget 5400

.PHONY: equiv equiv-place
equiv: $(SYNTH_DIR)/ipp.v
	$(EQUIV) --netlist $< --hints $(SYNTH_DIR)/hints --work $(EQUIV_DIR)/synth $(RTL_FILES)

equiv-place: $(PLACED_NETLIST)
	$(EQUIV) --netlist $< --hints $(SYNTH_DIR)/hints --work $(EQUIV_DIR)/place $(RTL_FILES)

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(included_goal)

# release 1.5: the RTL with ECO 2's sticky CLIPPED bit, by the ECO's script,
# for the plan and the sign-off comparison
ECO2_SYNTH = SYNTH_DIR=$(ECO2_DIR)/synth SYNTH_THREADS=$(THREADS) RTL_FILES="$(ECO2_RTL_FILES)" \
	SYNTH_LIKE=$(TO_DIR)/synth/choices.txt \
	SDC_FILE=$(SDC) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) \
	gatesyn tools/synth_eco1.tcl

# the ECO's patch cone on the spare islands' masters alone
SPARE_SYNTH = SPARE_SYNTH_DIR=$(ECO2_PLAN)/spare_synth SLOW_LIB=$(SLOW_LIB) SPARE_MASTERS="$(SPARE_MASTERS)" \
	PATCH_RTL=$(ECO2_PLAN)/patch.v gatesyn tools/synth_spares.tcl

# release 1.6: the fast grade's sources, synthesized afresh at its own
# constraints by the release script, aimed at FAST_SYNTH_AIM of the period
FAST_SYNTH_AIM ?= 0.88
FAST_SYNTH = SYNTH_DIR=$(FAST_DIR)/synth SYNTH_THREADS=$(THREADS) RTL_FILES="$(FAST_RTL_FILES)" SYNTH_AIM=$(FAST_SYNTH_AIM) \
	SDC_FILE=$(FAST_SDC) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_KIT_LIB) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) \
	gatesyn tools/synth.tcl
