SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NETLIST ?= build/synth/ipp.v
SDC ?= constraints/ipp.sdc
LAYOUT_DIR ?= build/layout
KIT_DIR ?= $(LAYOUT_DIR)/kit
SRAM_LIB ?= $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LAYOUT_LEF ?= $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_KIT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FINAL_DIR ?= build/final
ECO_DIR ?= build/eco1
ECO_LAYOUT = $(ECO_DIR)/layout
ECO2_DIR = build/eco2
ECO2_LAYOUT = $(ECO2_DIR)/layout
VIEWS_DIR ?= build/views
CHECK_DIR ?= build/checks
GRADE_DEF ?= $(LAYOUT_DIR)/final.def
SIGNOFF_DIR ?= build/signoff/ipp
OPENROAD ?= openroad
PYTHON ?= python3

include tools/tools.mk

LAYOUT_HOOKS ?= tools/layout.tcl

export NETLIST SDC LAYOUT_DIR SRAM_LIB SRAM_LAYOUT_LEF LAYOUT_HOOKS VIEWS_DIR FLOW_SETTINGS

FLOW_SETTINGS ?=
# a pin plan that a release's settings name (pin_plan) is an input of its pins stage
PIN_PLAN ?=
FLOW_COMMON = flow/settings.tcl $(FLOW_SETTINGS) flow/common.tcl $(SRAM_LIB) $(SRAM_LAYOUT_LEF)

.PHONY: all floorplan place cts route eco final gds views release-reports check-views check-views-case signoff signoff-release doc-picture ci ci-place check-floorplan-case clean-layout FORCE
all: place

# run-time copy of the SRAM view without its 0.04 ns pin slew limit, which no cell can meet
$(SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# run-time copy of the SRAM LEF with a gate area on every input, which the kit leaves
# out, so that antenna repair protects the nets into the macros
$(SRAM_LAYOUT_LEF): $(SRAM_KIT_LEF)
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# A stage is redone when the content of its inputs changes: its stamp holds their
# checksums and is rewritten only when they differ.
define stage
$(LAYOUT_DIR)/$(1).sum: flow/$(1).tcl $(FLOW_COMMON) $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum flow/$(1).tcl $(FLOW_COMMON) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sum
	$$(PNR_BATCH) flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log
	@test -s $$@
endef

# the ECOs' folders take their final database from the ECO's own stages: ECO 1's
# from its layout stages, ECO 2's from the metal change, never from these
ifeq ($(filter $(LAYOUT_DIR),$(ECO_LAYOUT) $(ECO2_LAYOUT)),)
$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,macros,$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call stage,pins,$(LAYOUT_DIR)/macros.odb $(PIN_PLAN)))
$(eval $(call stage,pdn,$(LAYOUT_DIR)/pins.odb))
$(eval $(call stage,scan_replace,$(LAYOUT_DIR)/pdn.odb))
$(eval $(call stage,global_place,$(LAYOUT_DIR)/scan_replace.odb $(SDC)))
$(eval $(call stage,scan_stitch,$(LAYOUT_DIR)/global_place.odb))
$(eval $(call stage,place,$(LAYOUT_DIR)/scan_stitch.odb $(SDC) flow/spares.tcl))
$(eval $(call stage,cts,$(LAYOUT_DIR)/place.odb $(SDC) flow/corners.tcl flow/clock_tree.tcl $(LAYOUT_HOOKS)))
$(eval $(call stage,route,$(LAYOUT_DIR)/cts.odb $(SDC) flow/corners.tcl $(LAYOUT_HOOKS)))
$(eval $(call stage,eco,$(LAYOUT_DIR)/route.odb $(SDC) flow/corners.tcl $(LAYOUT_HOOKS) scripts/grade_report.py))
$(eval $(call stage,final,$(LAYOUT_DIR)/eco.odb flow/corners.tcl $(LAYOUT_HOOKS)))
endif

floorplan: $(LAYOUT_DIR)/pdn.odb

place: $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/place_floorplan.rpt

cts: $(LAYOUT_DIR)/cts.odb

route: $(LAYOUT_DIR)/route.odb

eco: $(LAYOUT_DIR)/eco.odb

final: $(LAYOUT_DIR)/final_func.rpt $(LAYOUT_DIR)/final_shift.rpt

gds: final $(FINAL_DIR)/ipp.gds $(FINAL_DIR)/ipp.png $(FINAL_DIR)/layout_summary.rpt

# hand-off views of the routed block, each timing model in a session of its own corner
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_WORK_DIR ?= build/views_work
VIEW_INPUTS = $(LAYOUT_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
VIEW_FILES = ipp.lef ipp.v ipp.gds ipp_pins.csv $(foreach mode,$(VIEW_MODES),ipp_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),ipp_$(corner).lib ipp_$(corner)_clocks.csv ipp_$(corner).spef)
RELEASE_REPORTS = ipp_trunks.rpt ipp_aging.rpt

views: final $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) release-reports

$(VIEWS_DIR)/ipp.lef: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_STEP=abstract $(PNR_BATCH) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/ipp_lef.log
	@test -s $@

$(VIEWS_DIR)/ipp_%.sdc: $(VIEW_INPUTS) $(SDC)
	@mkdir -p $(@D)
	VIEW_STEP=sdc VIEW_MODE=$* $(PNR_BATCH) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/ipp_$*_sdc.log
	@test -s $@

# the model writer leaves the derates out of the clock-to-output and clock tree delays, so
# the model step measures those with and without them, and the script scales the tables
MODEL_SCRIPTS = scripts/model_derates.py scripts/liberty.py
$(VIEWS_DIR)/ipp_%.lib $(VIEWS_DIR)/ipp_%_clocks.csv: $(VIEWS_DIR)/ipp_%.spef $(VIEW_INPUTS) $(SDC) $(MODEL_SCRIPTS)
	@mkdir -p $(VIEW_WORK_DIR)
	VIEW_STEP=model VIEW_CORNER=$* VIEW_WORK_DIR=$(VIEW_WORK_DIR) $(PNR_BATCH) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/ipp_$*_lib.log
	$(PYTHON) scripts/model_derates.py --raw $(VIEW_WORK_DIR)/ipp_$*_raw.lib --delays $(VIEW_WORK_DIR)/ipp_$*_delays.csv \
	  --out $(VIEWS_DIR)/ipp_$*.lib 2>&1 | tee -a $(VIEWS_DIR)/ipp_$*_lib.log
	@test -s $(VIEWS_DIR)/ipp_$*.lib && test -s $(VIEWS_DIR)/ipp_$*_clocks.csv

# the flow extracts only the slow and fast corners, so the typical one is extracted here
$(VIEWS_DIR)/ipp_tt_025C_1v80.spef: $(VIEW_INPUTS)
	@mkdir -p $(@D)
	VIEW_STEP=extract $(PNR_BATCH) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/ipp_tt_025C_1v80_spef.log
	@test -s $@

$(VIEWS_DIR)/ipp_%.spef: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final_$*.spef $@

$(VIEWS_DIR)/ipp.v: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.v $@

$(VIEWS_DIR)/ipp.gds: $(FINAL_DIR)/ipp.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/ipp_pins.csv: $(LAYOUT_DIR)/final.odb scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py --def $(LAYOUT_DIR)/final.def --out $@

# grade reports of the released database beside the views; a report is kept whatever its
# verdict, and only one that stops short of its verdict line fails the target
release-reports: $(addprefix $(VIEWS_DIR)/,$(RELEASE_REPORTS))

$(VIEWS_DIR)/ipp_trunks.rpt: $(GRADE_DEF) $(TECH_LEF) $(SC_LEF) $(SRAM_KIT_LEF) scripts/grade_report.py
	@mkdir -p $(@D)
	$(GRADE_REPORT) --def $(GRADE_DEF) > $@.new; cat $@.new; grep -Eq '^trunk report: (PASS|FAIL)$$' $@.new
	mv $@.new $@

# the aging report reads the constraints of every timing run that the sign-off command left
SIGNOFF_MODES = func shift
SIGNOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_RUNS = $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,$(SIGNOFF_CORNERS),$(SIGNOFF_DIR)/timing/$(mode)/$(corner)/effective.sdc))

$(SIGNOFF_RUNS):
	@echo "no sign-off timing run $(@D): run make signoff, or signoff run signoff/ipp.toml --only slack"; exit 1

$(VIEWS_DIR)/ipp_aging.rpt: $(SIGNOFF_RUNS) signoff/ipp.toml scripts/grade_report.py
	@mkdir -p $(@D)
	$(GRADE_REPORT) --signoff-dir $(SIGNOFF_DIR) > $@.new; cat $@.new; grep -Eq '^aging report: (PASS|FAIL)$$' $@.new
	mv $@.new $@

# every view must read back and agree with the specification; the models without derates
# are the check's own, each written like its view with the derates removed
CHECK_VIEWS_DIR = $(CHECK_DIR)/views
VIEWS_CONFIG ?= signoff/ipp.toml
VIEWS_SPEC ?=
PLAIN_CORNERS = ss_100C_1v60 ff_n40C_1v95
PLAIN_MODELS = $(foreach corner,$(PLAIN_CORNERS),$(CHECK_VIEWS_DIR)/ipp_$(corner)_plain.lib)
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --interface doc/interface.rst --spec doc/spec.rst \
	--settings flow/settings.tcl $(addprefix --settings ,$(FLOW_SETTINGS)) $(VIEWS_SPEC) \
	--signoff-config $(VIEWS_CONFIG) \
	$(foreach corner,$(VIEW_CORNERS),--cell-lib $(corner)=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)

$(CHECK_VIEWS_DIR)/ipp_%_plain.lib: $(VIEWS_DIR)/ipp_%.spef $(VIEW_INPUTS) $(SDC)
	@mkdir -p $(@D)
	VIEW_STEP=plain VIEW_CORNER=$* VIEW_WORK_DIR=$(CHECK_VIEWS_DIR) $(PNR_BATCH) flow/views.tcl 2>&1 \
	  | tee $(CHECK_VIEWS_DIR)/ipp_$*_plain.log
	@test -s $@

check-views: views $(PLAIN_MODELS) check-views-case
	@mkdir -p $(CHECK_VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_STEP=check VIEW_CORNER=$$corner $(PNR_BATCH) flow/views.tcl || exit 1; \
	done 2>&1 | tee $(CHECK_VIEWS_DIR)/read_back.log
	$(CHECK_VIEWS) --views $(VIEWS_DIR) $(foreach corner,$(PLAIN_CORNERS),--plain $(corner)=$(CHECK_VIEWS_DIR)/ipp_$(corner)_plain.lib) \
	  | tee $(CHECK_VIEWS_DIR)/spec.rpt

# the comparison must reject a copy of the views broken in each of the ways it checks
check-views-case: views $(PLAIN_MODELS)
	@mkdir -p $(CHECK_VIEWS_DIR)
	rm -rf $(CHECK_VIEWS_DIR)/broken
	$(PYTHON) tests/views_broken/make_case.py --views $(VIEWS_DIR) --plain $(CHECK_VIEWS_DIR)/ipp_ss_100C_1v60_plain.lib \
	  --out $(CHECK_VIEWS_DIR)/broken
	$(CHECK_VIEWS) --views $(CHECK_VIEWS_DIR)/broken --plain ss_100C_1v60=$(CHECK_VIEWS_DIR)/broken/ipp_ss_100C_1v60_plain.lib \
	  > $(CHECK_VIEWS_DIR)/broken.rpt; status=$$?; cat $(CHECK_VIEWS_DIR)/broken.rpt; test $$status -eq 1
	grep -Eq '^FAIL ports ipp.lef: missing lag_out_ready$$' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL ports ipp.v: cal_in_sof is output$$' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL widths ipp_ss_100C_1v60.lib: cal_in_data\[31:0\] is \[30:0\]$$' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL sdc shift: .*scan_en held at 0' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL derates ss_100C_1v60: 2 of [0-9]+ arcs .*pix_out_sof rising_edge' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL budget pixel in inputs: 1 of 21 over .*pix_in_valid' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL lef sides: 2 pins .*pix_in_valid on north, planned west; pix_out_data\[3\] on met4, planned met3' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL supply VPWR: 1 of [0-9]+ planned straps have no pin' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL read ipp_ff_n40C_1v95.lib: ' $(CHECK_VIEWS_DIR)/broken.rpt
	grep -Eq '^FAIL report ipp_aging.rpt: ' $(CHECK_VIEWS_DIR)/broken.rpt
	@echo "check-views-case: the comparison rejected every fault of the broken views"

# sign-off: the command's run, then the project's own checks; the grade
# report reads the timing runs that the command leaves
OWN_CHECKS ?= check-floorplan-case check-scan check-reset-x check-reset-random check-clocks check-clocks-routed check-own-faults
signoff:
	$(MAKE) signoff-release; status=$$?; \
	  $(MAKE) eco-signoff || status=1; \
	  $(MAKE) compact-signoff || status=1; \
	  $(MAKE) lowpower-signoff || status=1; \
	  $(MAKE) tapeout-signoff || status=1; \
	  $(MAKE) eco2-signoff || status=1; \
	  $(MAKE) fast-signoff || status=1; \
	  exit $$status

signoff-release: gds
	signoff run signoff/ipp.toml -j $(THREADS) 2>&1 | tee build/signoff.log; \
	  status=$$?; \
	  $(MAKE) -k $(OWN_CHECKS) check-grade worst-paths clock-arrival-at-pins SCAN_NETLIST=$(LAYOUT_DIR)/final.v || status=1; \
	  exit $$status

$(LAYOUT_DIR)/final_%.rpt: $(LAYOUT_DIR)/final.odb flow/timing.tcl $(SDC)
	SIGNOFF_MODE=$* $(PNR_BATCH) flow/timing.tcl 2>&1 | tee $@

KIT_CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_KIT_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
LAYER_MAP = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

$(FINAL_DIR)/ipp.gds: $(LAYOUT_DIR)/final.odb flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gds.py --def $(LAYOUT_DIR)/final.def --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LAYOUT_LEF) \
	  --gds $(KIT_CELL_GDS) --gds $(SRAM_KIT_GDS) --lyt $(LAYER_MAP) --top ipp --out $@ 2>&1 | tee $(FINAL_DIR)/gds.log
	@test -s $@

# floorplan, grid and tree figures of the routed block, for the release record
$(FINAL_DIR)/layout_summary.rpt: $(LAYOUT_DIR)/final.odb scripts/layout_summary.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_summary.py --def $(LAYOUT_DIR)/final.def --lef $(SC_LEF) --lef $(SRAM_LAYOUT_LEF) | tee $@

$(FINAL_DIR)/ipp.png: $(LAYOUT_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	@test -s $@

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/picture.log
	@test -s $@

$(LAYOUT_DIR)/%_floorplan.rpt: $(LAYOUT_DIR)/%.odb scripts/check_floorplan.py flow/settings.tcl $(FLOW_SETTINGS)
	$(PYTHON) scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/floorplan.def --placed $(LAYOUT_DIR)/$*.def \
	  $(if $(FLOW_SETTINGS),--settings flow/settings.tcl $(addprefix --settings ,$(FLOW_SETTINGS))) \
	  --report $(LAYOUT_DIR)/$*_macro_pins.rpt | tee $@.new
	mv $@.new $@

# the small picture of the routed layout that the README shows
DOC_PICTURE ?= doc/layout.png
PICTURE_SPARES ?= 0
PICTURE_CLAIMED ?=
doc-picture: $(LAYOUT_DIR)/final.odb flow/picture.tcl $(SRAM_LAYOUT_LEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_PNG=$(DOC_PICTURE) PICTURE_WIDTH=900 \
	  PICTURE_SPARES=$(PICTURE_SPARES) PICTURE_CLAIMED=$(PICTURE_CLAIMED) \
	  $(OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/doc_picture.log
	@test -s $(DOC_PICTURE)

# landing checks
ci:
	bash scripts/ci.sh

# CI: through global placement and stitching, checked in both modes
ci-place: $(LAYOUT_DIR)/scan_stitch_floorplan.rpt check-floorplan-case
	SIGNOFF_MODE=func $(PNR_BATCH) flow/ci_checks.tcl 2>&1 | tee $(LAYOUT_DIR)/ci_func.log
	SIGNOFF_MODE=shift $(PNR_BATCH) flow/ci_checks.tcl 2>&1 | tee $(LAYOUT_DIR)/ci_shift.log

# the floorplan check must reject a layout that breaks each of its rules
check-floorplan-case:
	@mkdir -p $(LAYOUT_DIR)
	$(PYTHON) scripts/check_floorplan.py --floorplan tests/cases/floorplan_broken/floorplan.def \
	  --placed tests/cases/floorplan_broken/placed.def > $(LAYOUT_DIR)/floorplan_broken.log; test $$? -eq 1
	@for group in utilization outline macros orientation keep-outs pins layers "pin reach" chains; do \
	  grep -q "^FAIL $$group:" $(LAYOUT_DIR)/floorplan_broken.log || { echo "no $$group failure on the broken case"; exit 1; }; \
	done

clean-layout:
	rm -rf $(LAYOUT_DIR)

# own checks, beside the sign-off command
SCAN_NETLIST ?= $(LAYOUT_DIR)/place.v
CLOCK_DB ?= $(LAYOUT_DIR)/cts.odb
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_MODEL = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --bench tests/scan_shift/scan_shift_tb.sv --sim "$(SCAN_SHIFT_SIM)" \
	$(addprefix --cell-model ,$(CELL_MODELS)) --macro-model tests/scan_shift/sram_stub.v
RESET_DESIGN ?= design.json
RESET_MODELS ?= tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(SRAM_MODEL)
RESET_VALUES ?= tests/reset_random/reset_values.csv
RESET_X = $(PYTHON) scripts/reset_x_check.py --design $(RESET_DESIGN) --bench tests/reset_x/reset_x_tb.sv --sim "$(RESET_X_SIM)" \
	$(addprefix --model ,$(RESET_MODELS))
RESET_SEEDS ?= 1 2 8
RESET_RANDOM = $(PYTHON) scripts/reset_random_check.py --design $(RESET_DESIGN) --bench tests/reset_random/reset_random_tb.sv \
	--sim "$(RESET_RANDOM_SIM)" $(addprefix --model ,$(RESET_MODELS)) \
	$(addprefix --seed ,$(RESET_SEEDS))
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --sdc $(SDC) --tcl scripts/clock_report.tcl --pnr "$(PNR_BATCH)" \
	--corner ss_100C_1v60=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib,$(SRAM_LIB) \
	--corner ff_n40C_1v95=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib,$(SRAM_LIB)
GRADE_REPORT = $(PYTHON) scripts/grade_report.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_KIT_LEF) --signoff-config signoff/ipp.toml

.PHONY: check-scan check-reset-x check-reset-random check-reset-random-fault check-clocks check-clocks-routed clock-arrival-at-pins check-grade check-own-faults

check-scan:
	@mkdir -p $(CHECK_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(CHECK_DIR)/scan | tee $(CHECK_DIR)/scan.rpt

check-reset-x:
	@mkdir -p $(CHECK_DIR)
	$(RESET_X) --work $(CHECK_DIR)/reset_x | tee $(CHECK_DIR)/reset_x.rpt

# both resets at their minimum lengths from drawn start states, one run a seed
check-reset-random:
	@mkdir -p $(CHECK_DIR)
	$(RESET_RANDOM) --values $(RESET_VALUES) --work $(CHECK_DIR)/reset_random \
	  | tee $(CHECK_DIR)/reset_random.rpt

# the tree as built, on estimated wires, and the routed tree from extraction
check-clocks: $(SRAM_LIB)
	@mkdir -p $(CHECK_DIR)
	$(CLOCK_REPORT) --db $(CLOCK_DB) --work $(CHECK_DIR)/clocks | tee $(CHECK_DIR)/clocks.rpt

check-clocks-routed: $(SRAM_LIB)
	@mkdir -p $(CHECK_DIR)
	$(CLOCK_REPORT) --db $(LAYOUT_DIR)/final.odb --work $(CHECK_DIR)/clocks_routed \
	  --spef ss_100C_1v60=$(LAYOUT_DIR)/final_ss_100C_1v60.spef --spef ff_n40C_1v95=$(LAYOUT_DIR)/final_ff_n40C_1v95.spef \
	  | tee $(CHECK_DIR)/clocks_routed.rpt

# the routed tree timed from the pins, without the driving cells of the
# constraints, as the timing models see it
clock-arrival-at-pins: $(SRAM_LIB)
	@mkdir -p $(CHECK_DIR)/clocks_at_pins
	sed -e '/^set_driving_cell /d' $(SDC) > $(CHECK_DIR)/clocks_at_pins/undriven.sdc
	$(CLOCK_REPORT) --sdc $(CHECK_DIR)/clocks_at_pins/undriven.sdc --db $(LAYOUT_DIR)/final.odb \
	  --work $(CHECK_DIR)/clocks_at_pins --spef ss_100C_1v60=$(LAYOUT_DIR)/final_ss_100C_1v60.spef \
	  --spef ff_n40C_1v95=$(LAYOUT_DIR)/final_ff_n40C_1v95.spef | tee $(CHECK_DIR)/clocks_at_pins.rpt

check-grade:
	@mkdir -p $(CHECK_DIR)
	$(GRADE_REPORT) --def $(GRADE_DEF) --signoff-dir $(SIGNOFF_DIR) | tee $(CHECK_DIR)/grade.rpt

# worst setup and hold path of each mode and corner of the sign-off run
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/worst_paths.py --signoff-dir $(SIGNOFF_DIR) | tee $(CHECK_DIR)/worst_paths.rpt

# each check must reject its broken case, and for the reason that the case holds;
# the clock case is the placed layout, which has no tree yet
check-own-faults: $(SRAM_LIB) check-reset-random-fault
	@mkdir -p $(CHECK_DIR)/faults
	$(PYTHON) tests/cases/scan_broken/make_case.py $(SCAN_NETLIST) $(CHECK_DIR)/faults/scan_broken.v
	$(SCAN_SHIFT) --netlist $(CHECK_DIR)/faults/scan_broken.v --work $(CHECK_DIR)/faults/scan \
	  > $(CHECK_DIR)/faults/scan.rpt; status=$$?; cat $(CHECK_DIR)/faults/scan.rpt; test $$status -eq 1
	grep -Eq '^ +[0-9]+ +[a-z/,]+ +[0-9]+ +(direct|inverted) .* FAIL$$' $(CHECK_DIR)/faults/scan.rpt
	$(RESET_X) --replace rtl/ipp_reset_sync.sv=tests/cases/reset_x_broken/ipp_reset_sync.sv --work $(CHECK_DIR)/faults/reset_x \
	  > $(CHECK_DIR)/faults/reset_x.rpt; status=$$?; cat $(CHECK_DIR)/faults/reset_x.rpt; test $$status -eq 1
	grep -Eq '^[a-z_]+ +[0-9]+ +[1-9][0-9]* +[0-9.]+ FAIL$$' $(CHECK_DIR)/faults/reset_x.rpt
	$(CLOCK_REPORT) --db $(LAYOUT_DIR)/place.odb --work $(CHECK_DIR)/faults/clocks \
	  > $(CHECK_DIR)/faults/clocks.rpt; status=$$?; cat $(CHECK_DIR)/faults/clocks.rpt; test $$status -eq 1
	grep -Eq '^ss_100C_1v60 +clk +[0-9]+ .* FAIL$$' $(CHECK_DIR)/faults/clocks.rpt
	grep -Eq '^ss_100C_1v60 slew: .* FAIL$$' $(CHECK_DIR)/faults/clocks.rpt
	$(GRADE_REPORT) --def tests/cases/grade_broken/route.def --signoff-dir tests/cases/grade_broken/signoff \
	  > $(CHECK_DIR)/faults/grade.rpt; status=$$?; cat $(CHECK_DIR)/faults/grade.rpt; test $$status -eq 1
	grep -Eq '^clk +1 .* PASS$$' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^clk_1 .* FAIL met2 ' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^clk_1 .* met3 spacing 0.45 um to data0$$' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^clk_gate .* FAIL no rule' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^aclk .* FAIL met3 width .*met5' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^aclk .* met3 spacing 0\.20 um to via of data1$$' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^aclk +met3 +0\.20 +0\.60 +\(90\.250, 5\.000\) +via of data1$$' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^clk_gate .* met3 spacing 0\.25 um to pin sram0/csb0 of sram_csb$$' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^func +tt_025C_1v80 +1.050 .* FAIL$$' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^func +ff_n40C_1v95 .* 1.100 FAIL$$' $(CHECK_DIR)/faults/grade.rpt
	grep -Eq '^shift +ff_n40C_1v95 .* FAIL \(no run' $(CHECK_DIR)/faults/grade.rpt
	$(PYTHON) scripts/grade_report.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --def tests/cases/grade_broken/route.def \
	  > $(CHECK_DIR)/faults/grade_lef.rpt; status=$$?; cat $(CHECK_DIR)/faults/grade_lef.rpt; test $$status -eq 1
	grep -Eq '^FAIL trunks: no cell or macro LEF given holds sky130_sram_2kbyte_1rw1r_32x512_8 \(1 placed\)$$' $(CHECK_DIR)/faults/grade_lef.rpt
	$(PYTHON) scripts/worst_paths.py --signoff-dir tests/cases/worst_paths_broken \
	  > $(CHECK_DIR)/faults/worst_paths.rpt; status=$$?; cat $(CHECK_DIR)/faults/worst_paths.rpt; test $$status -eq 1
	grep -Eq '^func +ss_100C_1v60 +setup +FAIL path .* has no slack line$$' $(CHECK_DIR)/faults/worst_paths.rpt
	grep -Eq '^func +ss_100C_1v60 +hold +0\.766 ' $(CHECK_DIR)/faults/worst_paths.rpt
	@echo "check-own-faults: every check rejected its broken case"

# the random reset check must reject a reset value table with one wrong row
check-reset-random-fault:
	@mkdir -p $(CHECK_DIR)/faults
	$(RESET_RANDOM) --values tests/cases/reset_random_broken/reset_values.csv --work $(CHECK_DIR)/faults/reset_random \
	  > $(CHECK_DIR)/faults/reset_random.rpt; status=$$?; cat $(CHECK_DIR)/faults/reset_random.rpt; test $$status -eq 1
	test $$(grep -Ec '^LAG_ALPHA +0x018 +0x00010000 +0x00001000 +OKAY +FAIL$$' $(CHECK_DIR)/faults/reset_random.rpt) -eq $(words $(RESET_SEEDS))
	test $$(grep -c FAIL $(CHECK_DIR)/faults/reset_random.rpt) -eq $$(( $(words $(RESET_SEEDS)) * 2 + 1 ))


# ECO 1: defect replacement beside a flagged neighbour
# the patches go onto a copy of the frozen sources, and the patched model
# writes that copy's vectors; the copy is made again only when the content
# of a source or a patch changes
ECO_SRC = $(ECO_DIR)/src
ECO_FINAL = $(ECO_DIR)/final
ECO_VIEWS = $(ECO_DIR)/views
ECO_CHECKS = $(ECO_DIR)/checks
ECO_CONFIG = signoff/ipp_eco1.toml
ECO_SIGNOFF_DIR = build/signoff/ipp_eco1
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SOURCES = $(RTL_FILES) tb/ipp_tb.sv $(wildcard tb/models/*.v) model/ipp_model.py model/gen_cases.py

.PHONY: eco-src eco-synth eco-plan eco-layout eco-gds eco-views eco-check-views eco-bench eco-signoff eco-own-checks
eco-src: $(ECO_SRC)/sources.sum

$(ECO_SRC)/sources.sum: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$(ECO_DIR)/sources.new.$$$$; sha256sum $(ECO_SOURCES) $(ECO_PATCHES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else \
	  set -e; rm -rf $(ECO_SRC); mkdir -p $(ECO_SRC)/tests/cases; cp -r rtl tb model $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done; \
	  $(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases; \
	  mv $$new $@; echo "eco: patched sources in $(ECO_SRC)"; fi

# the new cases must fail on the release RTL and pass on the patched one
eco-bench: eco-src
	sh eco/bench_release_rtl.sh --all

# synthesis of the patched RTL, and the netlist patch from its comparison with the release
eco-synth: $(ECO_DIR)/synth/ipp.v

$(ECO_DIR)/synth/ipp.v: $(ECO_SRC)/sources.sum $(SDC) tools/synth.tcl tools/synth_eco1.tcl
	@mkdir -p $(@D)
	$(ECO_SYNTH) 2>&1 | tee $(@D)/synth.log
	@test -s $@

ECO_PLAN = $(ECO_DIR)/plan
ECO_PLAN_LIBS = --lib $(SLOW_LIB) --lib $(SRAM_LIB)
eco-plan: $(ECO_PLAN)/patch.tcl

$(ECO_PLAN)/patch.tcl: $(NETLIST) $(ECO_DIR)/synth/ipp.v $(LAYOUT_DIR)/final.odb scripts/eco_plan.py scripts/netlist_cones.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_plan.py --release $(NETLIST) --patched $(ECO_DIR)/synth/ipp.v --layout $(LAYOUT_DIR)/final.v \
	  $(ECO_PLAN_LIBS) --patch $(ECO_PLAN)/patch.json --tcl $@.new --report $(ECO_PLAN)/plan.rpt
	mv $@.new $@

# layout stages on the release's routed database, each redone when the content of its inputs changes;
# the release's own rules serve the ECO's folders below, so these stand only where the two differ
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
define eco_stage
$(ECO_LAYOUT)/$(1).sum: flow/$(1).tcl $(FLOW_COMMON) $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum flow/$(1).tcl $(FLOW_COMMON) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).sum
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_START_DB=$(LAYOUT_DIR)/final.odb ECO_PATCH=$(ECO_PLAN)/patch.tcl \
	  $$(PNR_BATCH) flow/$(1).tcl 2>&1 | tee $(ECO_LAYOUT)/$(1).log
	@test -s $$@
endef

ECO_FLOW = flow/eco1_common.tcl flow/corners.tcl flow/clock_tree.tcl $(SDC) $(LAYOUT_HOOKS)
$(eval $(call eco_stage,eco1_patch,$(LAYOUT_DIR)/final.odb $(ECO_PLAN)/patch.tcl $(ECO_FLOW)))
$(eval $(call eco_stage,eco1_repair,$(ECO_LAYOUT)/eco1_patch.odb $(ECO_FLOW)))

$(ECO_LAYOUT)/eco1_final.sum: flow/eco1_final.tcl $(FLOW_COMMON) $(ECO_LAYOUT)/eco1_repair.odb flow/corners.tcl $(LAYOUT_HOOKS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco1_final.sum
	LAYOUT_DIR=$(ECO_LAYOUT) $(PNR_BATCH) flow/eco1_final.tcl 2>&1 | tee $(ECO_LAYOUT)/eco1_final.log
	@test -s $@

endif

eco-layout: $(ECO_LAYOUT)/final.odb

# reports, GDS and views of the ECO database come from the release's own rules,
# pointed at the ECO's folders
ECO_MAKE = $(MAKE) LAYOUT_DIR=$(ECO_LAYOUT) FINAL_DIR=$(ECO_FINAL) VIEWS_DIR=$(ECO_VIEWS) CHECK_DIR=$(ECO_CHECKS) \
	VIEW_WORK_DIR=$(ECO_DIR)/views_work SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) GRADE_DEF=$(ECO_LAYOUT)/final.def \
	GRADE_REPORT="$(PYTHON) scripts/grade_report.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_KIT_LEF) --signoff-config $(ECO_CONFIG)" \
	CLOCK_DB=$(ECO_LAYOUT)/final.odb SCAN_NETLIST=$(ECO_LAYOUT)/final.v

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

eco-check-views: eco-views
	$(ECO_MAKE) check-views

# the project's own checks of the ECO: chains of its netlist, both reset checks
# on the patched RTL, the routed tree, and the grade reports of its sign-off run
eco-own-checks: eco-src eco-layout
	$(ECO_MAKE) -k check-scan check-clocks-routed clock-arrival-at-pins check-grade worst-paths \
	  check-reset-x check-reset-random RESET_DESIGN=eco/design.json

eco-signoff: eco-src eco-gds
	signoff run $(ECO_CONFIG) -j $(THREADS) 2>&1 | tee $(ECO_DIR)/signoff.log; \
	  status=$$?; \
	  $(MAKE) eco-own-checks || status=1; \
	  exit $$status


# release 1.2: the ECO's synthesis of the patched RTL in a compact outline,
# laid out anew by the release's stages with the derivative's settings over
# the release's
COMPACT_DIR = build/compact
COMPACT_LAYOUT = $(COMPACT_DIR)/layout
COMPACT_CONFIG = signoff/ipp_compact.toml
COMPACT_SIGNOFF_DIR = build/signoff/ipp_compact
COMPACT_SETTINGS = flow/compact.tcl

# the release's stages, reports and checks, pointed at the derivative's folders
COMPACT_MAKE = $(MAKE) FLOW_SETTINGS=$(COMPACT_SETTINGS) NETLIST=$(ECO_DIR)/synth/ipp.v \
	LAYOUT_DIR=$(COMPACT_LAYOUT) FINAL_DIR=$(COMPACT_DIR)/final VIEWS_DIR=$(COMPACT_DIR)/views \
	CHECK_DIR=$(COMPACT_DIR)/checks VIEW_WORK_DIR=$(COMPACT_DIR)/views_work SIGNOFF_DIR=$(COMPACT_SIGNOFF_DIR) \
	GRADE_DEF=$(COMPACT_LAYOUT)/final.def RESET_DESIGN=eco/design.json \
	VIEWS_CONFIG=$(COMPACT_CONFIG) VIEWS_SPEC="--spec-column 'release 1.2'" \
	GRADE_REPORT="$(PYTHON) scripts/grade_report.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_KIT_LEF) --signoff-config $(COMPACT_CONFIG)"

.PHONY: compact-picture compact-place compact-layout compact-gds compact-views compact-check-views compact-own-checks compact-signoff compact-ci-place compact-equiv
compact-place: eco-src eco-synth
	$(COMPACT_MAKE) place

compact-layout: eco-src eco-synth
	$(COMPACT_MAKE) place final

compact-gds: compact-layout
	$(COMPACT_MAKE) gds

compact-views: compact-gds
	$(COMPACT_MAKE) views

compact-check-views: compact-views
	$(COMPACT_MAKE) check-views

# the small picture of the derivative's routed layout, with its own netlist and settings
compact-picture: eco-src eco-synth
	$(COMPACT_MAKE) doc-picture DOC_PICTURE=$(DOC_PICTURE)

compact-own-checks: eco-src compact-layout
	$(COMPACT_MAKE) -k check-scan check-reset-x check-reset-random check-clocks check-clocks-routed \
	  clock-arrival-at-pins check-grade worst-paths SCAN_NETLIST=$(COMPACT_LAYOUT)/final.v

compact-signoff: eco-src compact-gds
	signoff run $(COMPACT_CONFIG) -j $(THREADS) 2>&1 | tee $(COMPACT_DIR)/signoff.log; \
	  status=$$?; \
	  $(MAKE) compact-own-checks || status=1; \
	  exit $$status

# CI: the derivative through global placement and stitching with its checks,
# and the equivalence of that netlist with the patched RTL
compact-ci-place: eco-src eco-synth
	$(COMPACT_MAKE) ci-place

compact-equiv: eco-src eco-synth
	$(MAKE) equiv-place PLACED_NETLIST=$(COMPACT_LAYOUT)/scan_stitch.v SYNTH_DIR=$(ECO_DIR)/synth \
	  EQUIV_DIR=$(COMPACT_DIR)/equiv RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_FILES))"


# release 1.3: the macro clocks gated by their port requests, on the compact
# outline. The power patch goes onto a copy of the ECO's patched sources, so
# that releases 1.0 to 1.2 keep their sources; the bench is the ECO's, as it
# stands, and reads the ECO's vectors
LP_DIR = build/lowpower
LP_SRC = $(LP_DIR)/src
LP_LAYOUT = $(LP_DIR)/layout
LP_CONFIG = signoff/ipp_low_power.toml
LP_SIGNOFF_DIR = build/signoff/ipp_low_power
LP_SETTINGS = flow/compact.tcl flow/low_power.tcl
LP_PATCHES = lowpower/rtl.patch

.PHONY: lowpower-src lowpower-synth lowpower-bench lowpower-trace lowpower-trace-case lowpower-macro-hold lowpower-assert-case lowpower-busy lowpower-place \
	lowpower-layout lowpower-gds lowpower-views lowpower-check-views lowpower-own-checks lowpower-signoff \
	lowpower-ci-place lowpower-equiv lowpower-picture
lowpower-src: $(LP_SRC)/sources.sum

$(LP_SRC)/sources.sum: $(ECO_SRC)/sources.sum $(LP_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$(LP_DIR)/sources.new.$$$$; sha256sum $(ECO_SRC)/sources.sum $(LP_PATCHES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else \
	  set -e; rm -rf $(LP_SRC); mkdir -p $(LP_SRC); cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_SRC)/; \
	  for patch in $(LP_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch; done; \
	  mv $$new $@; echo "lowpower: patched sources in $(LP_SRC)"; fi

lowpower-synth: $(LP_DIR)/synth/ipp.v

$(LP_DIR)/synth/ipp.v: $(LP_SRC)/sources.sum $(SDC) tools/synth.tcl tools/synth_eco1.tcl
	@mkdir -p $(@D)
	$(LP_SYNTH) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# every bench run on the patched sources, and the workload's busy share of
# each macro port
lowpower-bench: lowpower-src
	SRC=$(LP_SRC) OUT=$(LP_DIR)/bench EXTRA=tests/power/port_clocks.sv sh scripts/run_bench.sh

# every bench run on the sources of release 1.2 and of release 1.3 gives the
# same output ports cycle by cycle
lowpower-trace: lowpower-src eco-src
	sh scripts/port_trace.sh $(ECO_SRC) $(LP_SRC) $(LP_DIR)/trace

# the comparison must reject sources whose read data registers load a cycle early
lowpower-trace-case: lowpower-src eco-src
	rm -rf $(LP_DIR)/trace_case && mkdir -p $(LP_DIR)/trace_case/src && cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_DIR)/trace_case/src/
	sed -i 's/enable      (read0_pipe\[1\])/enable      (read0_pipe[0])/' $(LP_DIR)/trace_case/src/rtl/ipp_sram.sv
	! cmp -s $(LP_SRC)/rtl/ipp_sram.sv $(LP_DIR)/trace_case/src/rtl/ipp_sram.sv
	sh scripts/port_trace.sh $(ECO_SRC) $(LP_DIR)/trace_case/src $(LP_DIR)/trace_case/work > $(LP_DIR)/trace_case/result.log; \
	  status=$$?; tail -1 $(LP_DIR)/trace_case/result.log; test $$status -eq 1
	@echo "lowpower-trace-case: the comparison rejected the broken sources"

lowpower-busy: lowpower-src eco-src
	SRC=$(ECO_SRC) OUT=$(LP_DIR)/busy_release_1_2 sh scripts/port_busy.sh
	SRC=$(LP_SRC) OUT=$(LP_DIR)/busy sh scripts/port_busy.sh

# the pointer assertions must fire on sources whose queues wrap one entry late
lowpower-assert-case: lowpower-src
	sh tests/power/assert_case.sh $(LP_SRC) $(LP_DIR)/assert_case

# the release's stages, reports and checks, pointed at the release's folders
LP_MAKE = $(MAKE) FLOW_SETTINGS="$(LP_SETTINGS)" NETLIST=$(LP_DIR)/synth/ipp.v \
	LAYOUT_DIR=$(LP_LAYOUT) FINAL_DIR=$(LP_DIR)/final VIEWS_DIR=$(LP_DIR)/views \
	CHECK_DIR=$(LP_DIR)/checks VIEW_WORK_DIR=$(LP_DIR)/views_work SIGNOFF_DIR=$(LP_SIGNOFF_DIR) \
	GRADE_DEF=$(LP_LAYOUT)/final.def RESET_DESIGN=lowpower/design.json \
	VIEWS_CONFIG=$(LP_CONFIG) VIEWS_SPEC="--spec-column 'release 1.3'" \
	GRADE_REPORT="$(PYTHON) scripts/grade_report.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_KIT_LEF) --signoff-config $(LP_CONFIG)"

lowpower-place: lowpower-synth
	$(LP_MAKE) place

lowpower-layout: lowpower-synth
	$(LP_MAKE) place final

lowpower-gds: lowpower-layout
	$(LP_MAKE) gds

lowpower-views: lowpower-gds
	$(LP_MAKE) views

lowpower-check-views: lowpower-views
	$(LP_MAKE) check-views

lowpower-picture: lowpower-synth
	$(LP_MAKE) doc-picture DOC_PICTURE=$(DOC_PICTURE)

lowpower-own-checks: lowpower-src lowpower-layout
	$(LP_MAKE) -k check-scan check-reset-x check-reset-random check-clocks check-clocks-routed \
	  clock-arrival-at-pins check-grade worst-paths SCAN_NETLIST=$(LP_LAYOUT)/final.v; status=$$?; \
	  $(MAKE) -k lowpower-bench lowpower-assert-case lowpower-trace lowpower-trace-case lowpower-busy \
	    lowpower-macro-hold || status=1; \
	  exit $$status

# the macro's bit cells with a port parked in its access phase, at transistor level
lowpower-macro-hold:
	$(PYTHON) tests/macro_hold/run.py --work $(LP_DIR)/macro_hold

lowpower-signoff: lowpower-src lowpower-gds
	signoff run $(LP_CONFIG) -j $(THREADS) 2>&1 | tee $(LP_DIR)/signoff.log; \
	  status=$$?; \
	  $(MAKE) lowpower-own-checks || status=1; \
	  exit $$status

# CI: the release through global placement and stitching with its checks,
# and the equivalence of that netlist with the power-patched RTL
lowpower-ci-place: lowpower-synth
	$(LP_MAKE) ci-place

lowpower-equiv: lowpower-synth
	$(MAKE) equiv-place PLACED_NETLIST=$(LP_LAYOUT)/scan_stitch.v SYNTH_DIR=$(LP_DIR)/synth \
	  EQUIV_DIR=$(LP_DIR)/equiv RTL_FILES="$(addprefix $(LP_SRC)/,$(RTL_FILES))"


# release 1.4: the tape-out base, release 1.3 with a metal revision field in
# ID and spare cells. The field is a patch of its own over a copy of release
# 1.3's patched sources, and the bench's expected ID a patch of its own; the
# layout reads flow/tapeout.tcl after release 1.3's settings
TO_DIR = build/tapeout
TO_SRC = $(TO_DIR)/src
TO_LAYOUT = $(TO_DIR)/layout
TO_CONFIG = signoff/ipp_tapeout.toml
TO_SIGNOFF_DIR = build/signoff/ipp_tapeout
TO_SETTINGS = flow/compact.tcl flow/low_power.tcl flow/tapeout.tcl
TO_PATCHES = tapeout/rtl.patch tapeout/tb.patch
TO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("tapeout/design.json"))["files"])')
TO_MODELS = tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(TO_SRC)/tb/models/sky130_fd_sc_hd__conb_1.v $(SRAM_MODEL)

.PHONY: tapeout-src tapeout-synth tapeout-bench tapeout-bench-case tapeout-trace tapeout-place tapeout-layout \
	tapeout-gds tapeout-views tapeout-check-views tapeout-own-checks tapeout-signoff tapeout-ci-place \
	tapeout-equiv tapeout-picture tapeout-spares tapeout-spares-case tapeout-reset-values
tapeout-src: $(TO_SRC)/sources.sum

$(TO_SRC)/sources.sum: $(LP_SRC)/sources.sum $(TO_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$(TO_DIR)/sources.new.$$$$; sha256sum $(LP_SRC)/sources.sum $(TO_PATCHES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else \
	  set -e; rm -rf $(TO_SRC); mkdir -p $(TO_SRC); cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(TO_SRC)/; \
	  for patch in $(TO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(TO_SRC) < $$patch; done; \
	  mv $$new $@; echo "tapeout: patched sources in $(TO_SRC)"; fi

tapeout-synth: $(TO_DIR)/synth/ipp.v

$(TO_DIR)/synth/ipp.v: $(TO_SRC)/sources.sum $(SDC) tools/synth.tcl tools/synth_eco1.tcl
	@mkdir -p $(@D)
	$(TO_SYNTH) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# every bench run on the release's sources, with the macro clock check
tapeout-bench: tapeout-src
	SRC=$(TO_SRC) OUT=$(TO_DIR)/bench EXTRA=tests/power/port_clocks.sv sh scripts/run_bench.sh

# the bench with its ID patch must fail on release 1.3's sources, and only
# where it reads ID
tapeout-bench-case: lowpower-src
	rm -rf $(TO_DIR)/bench_case && mkdir -p $(TO_DIR)/bench_case/src
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(TO_DIR)/bench_case/src/
	patch -p1 --no-backup-if-mismatch -d $(TO_DIR)/bench_case/src < tapeout/tb.patch
	SRC=$(TO_DIR)/bench_case/src OUT=$(TO_DIR)/bench_case/work sh scripts/run_bench.sh \
	  > $(TO_DIR)/bench_case/result.log; status=$$?; cat $(TO_DIR)/bench_case/result.log; test $$status -eq 1
	$(PYTHON) scripts/id_only.py --logs $(TO_DIR)/bench_case/work/logs --expect 0x49505010 --read 0x49505001 \
	  | tee $(TO_DIR)/bench_case/id.rpt

# output ports of every bench run against release 1.2: with ID set back to
# release 1.2's value (and release 1.3's bench) the ports agree cycle by
# cycle, and as released they differ only in the runs that read ID
tapeout-trace: tapeout-src eco-src tapeout-bench-case
	rm -rf $(TO_DIR)/trace_id && mkdir -p $(TO_DIR)/trace_id/src && cp -r $(TO_SRC)/rtl $(TO_SRC)/tb $(TO_DIR)/trace_id/src/
	cp $(LP_SRC)/tb/ipp_tb.sv $(TO_DIR)/trace_id/src/tb/ipp_tb.sv
	sed -i -e "s/ID_BASE = 4'h1;/ID_BASE = 4'h0;/" -e "s/ID_METAL = 4'h0;/ID_METAL = 4'h1;/" $(TO_DIR)/trace_id/src/rtl/ipp_regs.sv
	test $$(grep -c "ID_BASE = 4'h0;\|ID_METAL = 4'h1;" $(TO_DIR)/trace_id/src/rtl/ipp_regs.sv) -eq 2
	sh scripts/port_trace.sh $(ECO_SRC) $(TO_DIR)/trace_id/src $(TO_DIR)/trace_id/work | tee $(TO_DIR)/trace_id.log
	sh scripts/port_trace.sh $(ECO_SRC) $(TO_SRC) $(TO_DIR)/trace > $(TO_DIR)/trace.log; cat $(TO_DIR)/trace.log
	grep '^port_trace: .* differs or failed' $(TO_DIR)/trace.log | sed 's/^port_trace: \(.*\) differs or failed.*/\1/' \
	  | tr '= ' '__' | sort > $(TO_DIR)/trace_differ.txt
	grep 'fails on ID alone' $(TO_DIR)/bench_case/id.rpt | awk '{print $$1}' | sort > $(TO_DIR)/trace_id_runs.txt
	test -s $(TO_DIR)/trace_differ.txt && cmp $(TO_DIR)/trace_differ.txt $(TO_DIR)/trace_id_runs.txt
	@echo "tapeout-trace: the ports differ from release 1.2 only in the runs that read ID: $$(cat $(TO_DIR)/trace_differ.txt)"

# the release's stages, reports and checks, pointed at the release's folders
TO_MAKE = $(MAKE) FLOW_SETTINGS="$(TO_SETTINGS)" NETLIST=$(TO_DIR)/synth/ipp.v \
	LAYOUT_DIR=$(TO_LAYOUT) FINAL_DIR=$(TO_DIR)/final VIEWS_DIR=$(TO_DIR)/views \
	CHECK_DIR=$(TO_DIR)/checks VIEW_WORK_DIR=$(TO_DIR)/views_work SIGNOFF_DIR=$(TO_SIGNOFF_DIR) \
	GRADE_DEF=$(TO_LAYOUT)/final.def RESET_DESIGN=tapeout/design.json RESET_MODELS="$(TO_MODELS)" \
	RESET_VALUES=$(TO_DIR)/reset_values.csv \
	VIEWS_CONFIG=$(TO_CONFIG) VIEWS_SPEC="--spec-column 'release 1.4'" \
	GRADE_REPORT="$(PYTHON) scripts/grade_report.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_KIT_LEF) --signoff-config $(TO_CONFIG)"

tapeout-place: tapeout-synth
	$(TO_MAKE) place

tapeout-layout: tapeout-synth
	$(TO_MAKE) place final

tapeout-gds: tapeout-layout
	$(TO_MAKE) gds

tapeout-views: tapeout-gds tapeout-spares
	$(TO_MAKE) views
	cp $(TO_DIR)/checks/spares.csv $(TO_DIR)/views/ipp_spares.csv

tapeout-check-views: tapeout-views
	$(TO_MAKE) check-views

tapeout-picture: tapeout-synth
	$(TO_MAKE) doc-picture DOC_PICTURE=$(DOC_PICTURE) PICTURE_SPARES=1

# the reset values of release 1.4: release 1.2's table with the new ID
tapeout-reset-values: $(TO_DIR)/reset_values.csv

$(TO_DIR)/reset_values.csv: tests/reset_random/reset_values.csv
	@mkdir -p $(@D)
	sed -e 's/^ID,0x000,0x49505001$$/ID,0x000,0x49505010/' $< > $@
	grep -q '^ID,0x000,0x49505010$$' $@

# spare cells of the routed layout: list, mix by island and the reach from
# every logic cell, against the specification's figures
SPARE_CHECK = $(PYTHON) scripts/spares.py --lef $(SC_LEF) --mix-settings flow/tapeout.tcl --spec doc/spec.rst \
	--netlist $(TO_DIR)/synth/ipp.v
tapeout-spares: tapeout-layout tapeout-synth
	@mkdir -p $(TO_DIR)/checks
	$(SPARE_CHECK) --def $(TO_LAYOUT)/final.def --revision 0 --list $(TO_DIR)/checks/spares.csv \
	  | tee $(TO_DIR)/checks/spares.rpt

# the spare check must reject a layout with islands taken out and one
# spare's input left open, the release's ties where another revision is
# asked for, and a specification whose island mix differs from the settings
tapeout-spares-case: tapeout-layout tapeout-synth
	@mkdir -p $(TO_DIR)/checks/spares_case
	$(PYTHON) tests/spares_broken/make_case.py --def $(TO_LAYOUT)/final.def --out $(TO_DIR)/checks/spares_case/final.def \
	  --spec doc/spec.rst --spec-out $(TO_DIR)/checks/spares_case/spec.rst
	$(SPARE_CHECK) --def $(TO_DIR)/checks/spares_case/final.def --revision 1 --spec $(TO_DIR)/checks/spares_case/spec.rst \
	  > $(TO_DIR)/checks/spares_case/result.rpt; \
	  status=$$?; cat $(TO_DIR)/checks/spares_case/result.rpt; test $$status -eq 1
	grep -Eq '^FAIL reach ' $(TO_DIR)/checks/spares_case/result.rpt
	grep -Eq '^FAIL tie .* open input' $(TO_DIR)/checks/spares_case/result.rpt
	grep -Eq '^FAIL revision: the ties give 0x0, 0x1 expected$$' $(TO_DIR)/checks/spares_case/result.rpt
	grep -Eq "^FAIL spec: the specification's island mix" $(TO_DIR)/checks/spares_case/result.rpt
	@echo "tapeout-spares-case: the spare check rejected the broken layout"

# the clock report is taken routed only: the tree stage's estimate is no
# criterion of this release, whose ECO stage balances on routed arrivals
tapeout-own-checks: tapeout-src tapeout-layout tapeout-reset-values
	$(TO_MAKE) -k check-scan check-reset-x check-reset-random check-clocks-routed \
	  clock-arrival-at-pins check-grade worst-paths SCAN_NETLIST=$(TO_LAYOUT)/final.v; status=$$?; \
	  $(MAKE) -k tapeout-spares tapeout-spares-case tapeout-bench tapeout-bench-case tapeout-trace \
	    lowpower-assert-case || status=1; \
	  exit $$status

tapeout-signoff: tapeout-src tapeout-gds
	signoff run $(TO_CONFIG) -j $(THREADS) 2>&1 | tee $(TO_DIR)/signoff.log; \
	  status=$$?; \
	  $(MAKE) tapeout-own-checks || status=1; \
	  exit $$status

# CI: the release through global placement and stitching with its checks,
# and the equivalence of that netlist with the release's RTL
tapeout-ci-place: tapeout-synth
	$(TO_MAKE) ci-place

tapeout-equiv: tapeout-synth
	$(MAKE) equiv-place PLACED_NETLIST=$(TO_LAYOUT)/scan_stitch.v SYNTH_DIR=$(TO_DIR)/synth \
	  EQUIV_DIR=$(TO_DIR)/equiv RTL_FILES="$(TO_RTL_FILES)"

# room of the clock leaf nets for one more register clock pin: slews at tt
# from the router's own extraction with the nominal rules, arrivals at ss on
# the layout's parasitics; LEAF_ARGS adds --leaf NET, --near X,Y or a spare
# register's name with --count N
LEAF_HEADROOM = $(PYTHON) scripts/leaf_headroom.py --sdc $(SDC) --tcl flow/leaf_headroom.tcl --pnr "$(PNR_BATCH)" \
	--corner tt_025C_1v80=$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib,$(SRAM_LIB) \
	--corner ss_100C_1v60=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib,$(SRAM_LIB)
LEAF_ARGS ?=
.PHONY: tapeout-leaf-headroom tapeout-marks tapeout-marks-case tapeout-trial-marks
tapeout-leaf-headroom: $(TO_DIR)/checks/leaf_headroom.csv

$(TO_DIR)/checks/leaf_headroom.csv: $(TO_LAYOUT)/final.odb $(SRAM_LIB) scripts/leaf_headroom.py flow/leaf_headroom.tcl
	@mkdir -p $(@D)
	FLOW_SETTINGS="$(TO_SETTINGS)" $(LEAF_HEADROOM) --db $(TO_LAYOUT)/final.odb \
	  --spef ss_100C_1v60=$(TO_LAYOUT)/final_ss_100C_1v60.spef --work $(TO_DIR)/checks/leaf_headroom \
	  --csv $@.new $(LEAF_ARGS) | tee $(TO_DIR)/checks/leaf_headroom.rpt
	mv $@.new $@

# dont_touch marks of the free spares, the island ties and tie nets, and the
# revision field's ties in a final database
MARKS_CHECK = FLOW_SETTINGS="$(TO_SETTINGS)" $(PNR_BATCH) flow/check_marks.tcl
tapeout-marks: tapeout-layout
	@mkdir -p $(TO_DIR)/checks
	MARKS_DB=$(TO_LAYOUT)/final.odb $(MARKS_CHECK) 2>&1 | tee $(TO_DIR)/checks/marks.rpt
	grep -q '^marks check: PASS$$' $(TO_DIR)/checks/marks.rpt

tapeout-trial-marks: tapeout-trial-layout
	@mkdir -p $(TT_DIR)/checks
	MARKS_DB=$(TT_LAYOUT)/final.odb $(MARKS_CHECK) 2>&1 | tee $(TT_DIR)/checks/marks.rpt
	grep -q '^marks check: PASS$$' $(TT_DIR)/checks/marks.rpt

# the marks check must reject a copy of a database whose marks are lifted
# from three free spares, a tie cell, a tie net and a revision tie cell,
# naming each, and list a claimed spare without its mark and not fail on it
MARKS_CASE_START ?= $(TO_LAYOUT)/final.odb
MARKS_CASE = $(TO_DIR)/checks/marks_case
tapeout-marks-case: tapeout-layout
	@mkdir -p $(MARKS_CASE)
	MARKS_DB=$(MARKS_CASE_START) MARKS_CASE_DB=$(MARKS_CASE)/final.odb MARKS_CASE_LIST=$(MARKS_CASE)/lifted.txt \
	  FLOW_SETTINGS="$(TO_SETTINGS)" $(PNR_BATCH) tests/marks_broken/make_case.tcl 2>&1 | tee $(MARKS_CASE)/make_case.log
	MARKS_DB=$(MARKS_CASE)/final.odb $(MARKS_CHECK) > $(MARKS_CASE)/result.rpt 2>&1; \
	  status=$$?; cat $(MARKS_CASE)/result.rpt; test $$status -eq 1
	grep -q '^marks check: FAIL$$' $(MARKS_CASE)/result.rpt
	while read -r kind name; do \
	  if [ "$$kind" = claimed ]; then \
	    grep -Fq "claimed $$name sky130_fd_sc_hd__" $(MARKS_CASE)/result.rpt && ! grep -Fq " $$name:" $(MARKS_CASE)/result.rpt; \
	  else grep -Fq "FAIL $$kind $$name: no dont_touch mark" $(MARKS_CASE)/result.rpt; fi \
	    || { echo "tapeout-marks-case: $$kind $$name is not reported as it should be"; exit 1; }; \
	done < $(MARKS_CASE)/lifted.txt
	test $$(grep -c ': no dont_touch mark' $(MARKS_CASE)/result.rpt) -eq $$(grep -vc '^claimed ' $(MARKS_CASE)/lifted.txt)
	@echo "tapeout-marks-case: the marks check rejected the broken database and named every lifted mark"


# the metal-only trial on release 1.4's routed database: a revision step
# alone (0x49505010 to 0x49505011), its RTL and bench as patches over the
# release's sources, the netlist changed in metal by flow/metal_eco.tcl;
# no release, and not part of make signoff
TT_DIR = build/tapeout_trial
TT_SRC = $(TT_DIR)/src
TT_LAYOUT = $(TT_DIR)/layout
TT_CONFIG = signoff/ipp_tapeout_trial.toml
TT_PATCHES = tapeout/trial/rtl.patch tapeout/trial/tb.patch
TT_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("tapeout/trial/design.json"))["files"])')
TT_CHECKS = frozen,equiv,rtl,bench,routing,slack,drc,lvs

.PHONY: tapeout-trial-src tapeout-trial-synth tapeout-trial-layout tapeout-trial-gds tapeout-trial-signoff
tapeout-trial-src: $(TT_SRC)/sources.sum

$(TT_SRC)/sources.sum: $(TO_SRC)/sources.sum $(TT_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$(TT_DIR)/sources.new.$$$$; sha256sum $(TO_SRC)/sources.sum $(TT_PATCHES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else \
	  set -e; rm -rf $(TT_SRC); mkdir -p $(TT_SRC); cp -r $(TO_SRC)/rtl $(TO_SRC)/tb $(TT_SRC)/; \
	  for patch in $(TT_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(TT_SRC) < $$patch; done; \
	  mv $$new $@; echo "trial: patched sources in $(TT_SRC)"; fi

tapeout-trial-synth: $(TT_DIR)/synth/ipp.v

$(TT_DIR)/synth/ipp.v: $(TT_SRC)/sources.sum $(SDC) tools/synth.tcl tools/synth_eco1.tcl
	@mkdir -p $(@D)
	$(TT_SYNTH) 2>&1 | tee $(@D)/synth.log
	@test -s $@

tapeout-trial-layout: $(TT_LAYOUT)/final.odb

# the change by query, its nets routed with every other net held, the routes
# spliced into the patched layout, and the final database from that
METAL_FLOW = flow/metal_eco.tcl flow/metal_route.tcl flow/metal_final.tcl flow/corners.tcl flow/common.tcl \
	flow/settings.tcl $(TO_SETTINGS) $(LAYOUT_HOOKS) scripts/metal_splice.py $(SRAM_LIB) $(SRAM_LAYOUT_LEF)
TT_ENV = LAYOUT_DIR=$(TT_LAYOUT) FLOW_SETTINGS="$(TO_SETTINGS)" METAL_START_DB=$(TO_LAYOUT)/final.odb \
	METAL_CHANGES=tapeout/trial/metal.tcl
$(TT_LAYOUT)/final.odb: $(TO_LAYOUT)/final.odb tapeout/trial/metal.tcl $(METAL_FLOW)
	@mkdir -p $(@D)
	$(TT_ENV) $(PNR_BATCH) flow/metal_eco.tcl 2>&1 | tee $(TT_LAYOUT)/metal_eco.log
	$(TT_ENV) $(PNR_BATCH) flow/metal_route.tcl 2>&1 | tee $(TT_LAYOUT)/metal_route.log
	cat $(TT_LAYOUT)/metal_nets.txt $(TT_LAYOUT)/metal_released.txt > $(TT_LAYOUT)/metal_splice_nets.txt
	$(PYTHON) scripts/metal_splice.py --patched $(TT_LAYOUT)/metal_patched.def --routed $(TT_LAYOUT)/metal_routed.def \
	  --nets $(TT_LAYOUT)/metal_splice_nets.txt --out $(TT_LAYOUT)/metal_spliced.def
	$(TT_ENV) $(PNR_BATCH) flow/metal_final.tcl 2>&1 | tee $(TT_LAYOUT)/metal_final.log
	@test -s $@

tapeout-trial-gds: $(TT_DIR)/final/ipp.gds

$(TT_DIR)/final/ipp.gds: $(TT_LAYOUT)/final.odb flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gds.py --def $(TT_LAYOUT)/final.def --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LAYOUT_LEF) \
	  --gds $(KIT_CELL_GDS) --gds $(SRAM_KIT_GDS) --lyt $(LAYER_MAP) --top ipp --out $@ 2>&1 | tee $(TT_DIR)/final/gds.log
	@test -s $@

# the trial's own checks: every cell and every net but the changed ones as
# they stood, the same base layers in the GDS, the ties giving the new
# revision, and each check's broken case
METAL_DIFF = $(PYTHON) scripts/metal_diff.py --start $(TO_LAYOUT)/final.def --nets $(TT_LAYOUT)/metal_nets.txt \
	--nets $(TT_LAYOUT)/metal_released.txt --nets $(TT_LAYOUT)/metal_removed.txt
.PHONY: tapeout-trial-checks
tapeout-trial-checks: tapeout-trial-gds tapeout-trial-synth
	@mkdir -p $(TT_DIR)/checks
	$(METAL_DIFF) --changed $(TT_LAYOUT)/final.def | tee $(TT_DIR)/checks/metal_diff.rpt
	$(METAL_DIFF) --changed $(TO_LAYOUT)/route.def > $(TT_DIR)/checks/metal_diff_case.rpt; \
	  status=$$?; tail -3 $(TT_DIR)/checks/metal_diff_case.rpt; test $$status -eq 1
	grep -Eq '^FAIL components ' $(TT_DIR)/checks/metal_diff_case.rpt
	grep -Eq '^FAIL net .* differs, but the change did not edit or release it$$' $(TT_DIR)/checks/metal_diff_case.rpt
	$(PYTHON) scripts/base_layers.py --start $(TO_DIR)/final/ipp.gds --changed $(TT_DIR)/final/ipp.gds \
	  | tee $(TT_DIR)/checks/base_layers.rpt
	$(PYTHON) tests/base_layers_broken/make_case.py --gds $(TT_DIR)/final/ipp.gds --out $(TT_DIR)/checks/base_layers_case.gds
	$(PYTHON) scripts/base_layers.py --start $(TO_DIR)/final/ipp.gds --changed $(TT_DIR)/checks/base_layers_case.gds \
	  > $(TT_DIR)/checks/base_layers_case.rpt; status=$$?; cat $(TT_DIR)/checks/base_layers_case.rpt; test $$status -eq 1
	grep -Eq '^FAIL placement .*sdfrtp' $(TT_DIR)/checks/base_layers_case.rpt
	$(SPARE_CHECK) --def $(TT_LAYOUT)/final.def --revision 1 | tee $(TT_DIR)/checks/spares.rpt

tapeout-trial-signoff: tapeout-trial-src tapeout-trial-synth tapeout-trial-gds
	signoff run $(TT_CONFIG) --only $(TT_CHECKS) -j $(THREADS) --out build/signoff/ipp_tapeout_trial 2>&1 \
	  | tee $(TT_DIR)/signoff.log; status=$$?; \
	  $(MAKE) tapeout-trial-checks || status=1; \
	  exit $$status


# release 1.5: ECO 2, the sticky CLIPPED bit, in metal alone on release 1.4's
# routed database; the source patches and bench rules are in eco2/bench.mk
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PLAN = $(ECO2_DIR)/plan
ECO2_CONFIG = signoff/ipp_eco2.toml
ECO2_SIGNOFF_DIR = build/signoff/ipp_eco2
ECO2_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("eco2/design.json"))["files"])')
ECO2_MODELS = tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(TO_SRC)/tb/models/sky130_fd_sc_hd__conb_1.v $(SRAM_MODEL)

include eco2/bench.mk

.PHONY: eco2-synth eco2-plan eco2-plan-paths eco2-layout eco2-gds eco2-views eco2-check-views eco2-checks \
	eco2-own-checks eco2-signoff eco2-picture eco2-reset-values eco2-spares eco2-marks eco2-marks-case eco2-leaves \
	eco2-lef-check
eco2-synth: $(ECO2_DIR)/synth/ipp.v

$(ECO2_DIR)/synth/ipp.v: $(ECO2_SRC)/sources.sum $(SDC) tools/synth.tcl tools/synth_eco1.tcl $(TO_DIR)/synth/ipp.v
	@mkdir -p $(@D)
	$(ECO2_SYNTH) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# the plan: the patched synthesis' cones cut at the release nets of the same
# function, mapped onto the spare masters, and claimed from the nearest free
# spares; the claimed registers' clock leaf, reset, scan enable and link
ECO2_PLAN_LIBS = --lib $(SLOW_LIB) --lib $(SRAM_LIB)
SPARE_MASTERS = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/tapeout.tcl | awk 'NF == 2 && $$1 ~ /sky130/ && $$1 !~ /sdfrtp/ {print $$1}')
eco2-plan: $(ECO2_PLAN)/patch.tcl

$(ECO2_PLAN)/patch.tcl: $(ECO2_DIR)/synth/ipp.v $(TO_LAYOUT)/final.odb $(TO_DIR)/checks/leaf_headroom.csv \
		scripts/eco2_plan.py scripts/netlist_cones.py tools/synth_spares.tcl flow/tapeout.tcl flow/metal_paths.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco2_plan.py cones $(ECO2_PLAN_LIBS) --release $(TO_LAYOUT)/final.v --patched $(ECO2_DIR)/synth/ipp.v \
	  --patch-rtl $(@D)/patch.v --out $(@D)/cones.json | tee $(@D)/cones.log
	LAYOUT_DIR=$(TO_LAYOUT) FLOW_SETTINGS="$(TO_SETTINGS)" METAL_PATH_NETS=$(@D)/tap_nets.txt \
	  METAL_PATH_REPORT=$(@D)/tap_slack.csv $(PNR_BATCH) flow/metal_paths.tcl > $(@D)/tap_slack.log 2>&1
	$(SPARE_SYNTH) > $(@D)/spare_synth.log 2>&1
	$(PYTHON) scripts/eco2_plan.py claim $(ECO2_PLAN_LIBS) --release $(TO_LAYOUT)/final.v --def $(TO_LAYOUT)/final.def \
	  --cones $(@D)/cones.json --mapped $(@D)/spare_synth/patch_mapped.v --leaves $(TO_DIR)/checks/leaf_headroom.csv \
	  --tap-slack $(@D)/tap_slack.csv --report $(@D)/plan.json --tcl $@.new | tee $(@D)/claim.log
	mv $@.new $@

# the sign-off comparison's reference: release 1.4's synthesis with the
# patch spliced in, each new register under its spare's name
$(ECO2_DIR)/synth/ipp_paired.v: $(ECO2_PLAN)/patch.tcl $(TO_DIR)/synth/ipp.v scripts/eco2_plan.py
	$(PYTHON) scripts/eco2_plan.py pair $(ECO2_PLAN_LIBS) --release-synth $(TO_DIR)/synth/ipp.v \
	  --patched $(ECO2_DIR)/synth/ipp.v --cones $(ECO2_PLAN)/cones.json --mapped $(ECO2_PLAN)/spare_synth/patch_mapped.v \
	  --report $(ECO2_PLAN)/plan.json --out $@.new | tee $(ECO2_DIR)/synth/pair.log
	mv $@.new $@

# the slack of the paths through the nets that the patch taps or adds, in
# release 1.4 and in release 1.5
eco2-plan-paths: $(ECO2_PLAN)/patch.tcl $(ECO2_LAYOUT)/final.odb
	LAYOUT_DIR=$(TO_LAYOUT) FLOW_SETTINGS="$(TO_SETTINGS)" METAL_PATH_NETS=$(ECO2_PLAN)/path_nets.txt \
	  METAL_PATH_REPORT=$(ECO2_DIR)/checks/paths_release.csv $(PNR_BATCH) flow/metal_paths.tcl > $(ECO2_DIR)/checks/paths_release.log 2>&1
	LAYOUT_DIR=$(ECO2_LAYOUT) FLOW_SETTINGS="$(TO_SETTINGS)" METAL_PATH_NETS=$(ECO2_PLAN)/path_nets.txt \
	  METAL_PATH_REPORT=$(ECO2_DIR)/checks/paths.csv $(PNR_BATCH) flow/metal_paths.tcl > $(ECO2_DIR)/checks/paths.log 2>&1
	$(PYTHON) scripts/metal_paths.py --before $(ECO2_DIR)/checks/paths_release.csv --after $(ECO2_DIR)/checks/paths.csv \
	  | tee $(ECO2_DIR)/checks/paths.rpt
	awk -F, 'NR == 2 {$$4 = "-0.001"} 1' OFS=, $(ECO2_DIR)/checks/paths.csv > $(ECO2_DIR)/checks/paths_case.csv
	$(PYTHON) scripts/metal_paths.py --before $(ECO2_DIR)/checks/paths_release.csv --after $(ECO2_DIR)/checks/paths_case.csv \
	  > $(ECO2_DIR)/checks/paths_case.rpt; status=$$?; tail -2 $(ECO2_DIR)/checks/paths_case.rpt; test $$status -eq 1
	grep -Eq '^FAIL net .*slack -0.001 ns' $(ECO2_DIR)/checks/paths_case.rpt

# the change file through release 1.4's metal-only stages
ECO2_ENV = LAYOUT_DIR=$(ECO2_LAYOUT) FLOW_SETTINGS="$(TO_SETTINGS)" METAL_START_DB=$(TO_LAYOUT)/final.odb \
	METAL_CHANGES=eco2/metal.tcl METAL_PLAN=$(ECO2_PLAN)/patch.tcl
eco2-layout: $(ECO2_LAYOUT)/final.odb

# the change is routed in its own database among the release's wires, since
# with every other net held the router could not reach the joined pins
$(ECO2_LAYOUT)/final.odb: $(TO_LAYOUT)/final.odb eco2/metal.tcl $(ECO2_PLAN)/patch.tcl $(METAL_FLOW) flow/metal_eco_route.tcl
	@mkdir -p $(@D)
	$(ECO2_ENV) $(PNR_BATCH) flow/metal_eco_route.tcl 2>&1 | tee $(ECO2_LAYOUT)/metal_eco_route.log
	$(ECO2_ENV) METAL_ROUTED_DEF=$(ECO2_LAYOUT)/metal_routed.def $(PNR_BATCH) flow/metal_final.tcl 2>&1 \
	  | tee $(ECO2_LAYOUT)/metal_final.log
	@test -s $@

eco2-gds: $(ECO2_DIR)/final/ipp.gds $(ECO2_DIR)/synth/ipp_paired.v

$(ECO2_DIR)/final/ipp.gds: $(ECO2_LAYOUT)/final.odb flow/gds.py
	@mkdir -p $(@D)
	$(PYTHON) flow/gds.py --def $(ECO2_LAYOUT)/final.def --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LAYOUT_LEF) \
	  --gds $(KIT_CELL_GDS) --gds $(SRAM_KIT_GDS) --lyt $(LAYER_MAP) --top ipp --out $@ 2>&1 | tee $(ECO2_DIR)/final/gds.log
	@test -s $@

# the release's own checks and views, pointed at its folders
ECO2_MAKE = $(MAKE) FLOW_SETTINGS="$(TO_SETTINGS)" NETLIST=$(ECO2_DIR)/synth/ipp.v \
	LAYOUT_DIR=$(ECO2_LAYOUT) FINAL_DIR=$(ECO2_DIR)/final VIEWS_DIR=$(ECO2_DIR)/views \
	CHECK_DIR=$(ECO2_DIR)/checks VIEW_WORK_DIR=$(ECO2_DIR)/views_work SIGNOFF_DIR=$(ECO2_SIGNOFF_DIR) \
	GRADE_DEF=$(ECO2_LAYOUT)/final.def RESET_DESIGN=eco2/design.json RESET_MODELS="$(ECO2_MODELS)" \
	RESET_VALUES=$(ECO2_DIR)/reset_values.csv \
	VIEWS_CONFIG=$(ECO2_CONFIG) VIEWS_SPEC="--spec-column 'release 1.5'" \
	GRADE_REPORT="$(PYTHON) scripts/grade_report.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_KIT_LEF) --signoff-config $(ECO2_CONFIG)"

eco2-views: eco2-gds eco2-spares
	$(ECO2_MAKE) views
	cp $(ECO2_DIR)/checks/spares.csv $(ECO2_DIR)/views/ipp_spares.csv

eco2-check-views: eco2-views
	$(ECO2_MAKE) check-views
	$(MAKE) eco2-lef-check

# a metal change keeps the abstract: release 1.5's LEF has release 1.4's size,
# pins, shapes and obstructions, and where a statement differs (pin order, the
# antenna figures of a pin whose net the change rerouted) the check says so;
# a copy with one pin shape more, a changed antenna figure on a pin whose net
# the change left alone, and an unknown statement must each fail
LEF_CHECK = $(PYTHON) scripts/lef_compare.py --def $(ECO2_LAYOUT)/final.def --metal-diff $(ECO2_DIR)/checks/metal_diff.rpt
LEF_CASES = shape antenna unparsed
eco2-lef-check: eco2-checks tapeout-views eco2-views
	@mkdir -p $(ECO2_DIR)/checks/lef_case
	$(LEF_CHECK) $(TO_DIR)/views/ipp.lef $(ECO2_DIR)/views/ipp.lef > $(ECO2_DIR)/checks/lef.rpt; \
	  status=$$?; cat $(ECO2_DIR)/checks/lef.rpt; test $$status -eq 0
	$(PYTHON) tests/lef_broken/make_case.py --lef $(ECO2_DIR)/views/ipp.lef --pin pix_in_valid --out $(ECO2_DIR)/checks/lef_case
	@for case in $(LEF_CASES); do \
	  $(LEF_CHECK) $(TO_DIR)/views/ipp.lef $(ECO2_DIR)/checks/lef_case/$$case.lef > $(ECO2_DIR)/checks/lef_case/$$case.rpt; \
	  status=$$?; echo "$$case: $$(grep -m1 '^FAIL\|unparsed' $(ECO2_DIR)/checks/lef_case/$$case.rpt)"; \
	  test $$status -eq 1 || { echo "eco2-lef-check: the broken case $$case was not rejected"; exit 1; }; done
	@echo "eco2-lef-check: the comparison rejected every broken copy"

eco2-picture: eco2-layout
	$(ECO2_MAKE) doc-picture DOC_PICTURE=$(DOC_PICTURE) PICTURE_SPARES=1 PICTURE_CLAIMED=$(ECO2_LAYOUT)/metal_claimed.txt

# the reset values of release 1.5: release 1.4's with the new ID
eco2-reset-values: $(ECO2_DIR)/reset_values.csv

$(ECO2_DIR)/reset_values.csv: tests/reset_random/reset_values.csv
	@mkdir -p $(@D)
	sed -e 's/^ID,0x000,0x49505001$$/ID,0x000,0x49505011/' $< > $@
	grep -q '^ID,0x000,0x49505011$$' $@

# the spare check on release 1.5: revision 1, the claimed spares by their
# spare names, and the reach of the free ones
eco2-spares: eco2-layout
	@mkdir -p $(ECO2_DIR)/checks
	$(SPARE_CHECK) --def $(ECO2_LAYOUT)/final.def --revision 1 --claimed-list $(ECO2_LAYOUT)/metal_claimed.txt \
	  --list $(ECO2_DIR)/checks/spares.csv | tee $(ECO2_DIR)/checks/spares.rpt

eco2-marks: eco2-layout
	@mkdir -p $(ECO2_DIR)/checks
	MARKS_DB=$(ECO2_LAYOUT)/final.odb $(MARKS_CHECK) 2>&1 | tee $(ECO2_DIR)/checks/marks.rpt
	grep -q '^marks check: PASS$$' $(ECO2_DIR)/checks/marks.rpt

eco2-marks-case: eco2-layout
	$(MAKE) tapeout-marks-case MARKS_CASE_START=$(ECO2_LAYOUT)/final.odb MARKS_CASE=$(ECO2_DIR)/checks/marks_case

# the leaves that the claimed registers join, before and after the change
eco2-leaves: eco2-layout $(SRAM_LIB)
	@mkdir -p $(ECO2_DIR)/checks
	FLOW_SETTINGS="$(TO_SETTINGS)" $(LEAF_HEADROOM) --db $(ECO2_LAYOUT)/final.odb \
	  --spef ss_100C_1v60=$(ECO2_LAYOUT)/final_ss_100C_1v60.spef --compare-db $(TO_LAYOUT)/final.odb \
	  --compare-spef ss_100C_1v60=$(TO_LAYOUT)/final_ss_100C_1v60.spef --work $(ECO2_DIR)/checks/leaf_headroom \
	  --csv $(ECO2_DIR)/checks/leaf_headroom.csv \
	  $$($(PYTHON) -c 'import json; print(*("--leaf " + r["leaf"] for r in json.load(open("$(ECO2_PLAN)/plan.json"))["registers"].values()))') \
	  | tee $(ECO2_DIR)/checks/leaf_headroom.rpt

# every cell and every net's connections as release 1.4 had them, the
# router's nudges of other nets near the change's wiring, the base layers of
# the GDS, with the broken case of each check
ECO2_DIFF = $(PYTHON) scripts/metal_diff.py --start $(TO_LAYOUT)/final.def --nets $(ECO2_LAYOUT)/metal_nets.txt \
	--nets $(ECO2_LAYOUT)/metal_removed.txt --moved-within 200
eco2-checks: eco2-gds tapeout-gds
	@mkdir -p $(ECO2_DIR)/checks
	$(ECO2_DIFF) --changed $(ECO2_LAYOUT)/final.def | tee $(ECO2_DIR)/checks/metal_diff.rpt
	$(PYTHON) tests/metal_diff_broken/make_case.py --def $(ECO2_LAYOUT)/final.def --out $(ECO2_DIR)/checks/metal_diff_case.def
	$(ECO2_DIFF) --changed $(ECO2_DIR)/checks/metal_diff_case.def > $(ECO2_DIR)/checks/metal_diff_case.rpt; \
	  status=$$?; tail -3 $(ECO2_DIR)/checks/metal_diff_case.rpt; test $$status -eq 1
	grep -Eq '^FAIL net .* moved [0-9.]+ um from the change.s wiring' $(ECO2_DIR)/checks/metal_diff_case.rpt
	grep -Eq '^FAIL net .* changed its connections' $(ECO2_DIR)/checks/metal_diff_case.rpt
	$(PYTHON) scripts/base_layers.py --start $(TO_DIR)/final/ipp.gds --changed $(ECO2_DIR)/final/ipp.gds \
	  | tee $(ECO2_DIR)/checks/base_layers.rpt
	$(PYTHON) tests/base_layers_broken/make_case.py --gds $(ECO2_DIR)/final/ipp.gds --out $(ECO2_DIR)/checks/base_layers_case.gds
	$(PYTHON) scripts/base_layers.py --start $(TO_DIR)/final/ipp.gds --changed $(ECO2_DIR)/checks/base_layers_case.gds \
	  > $(ECO2_DIR)/checks/base_layers_case.rpt; status=$$?; cat $(ECO2_DIR)/checks/base_layers_case.rpt; test $$status -eq 1
	grep -Eq '^FAIL placement .*sdfrtp' $(ECO2_DIR)/checks/base_layers_case.rpt
	$(PYTHON) scripts/mask_changes.py --start $(TO_DIR)/final/ipp.gds --changed $(ECO2_DIR)/final/ipp.gds \
	  | tee $(ECO2_DIR)/checks/masks.rpt

# the own checks of release 1.5
eco2-own-checks: eco2-src eco2-layout eco2-reset-values
	$(ECO2_MAKE) -k check-scan check-reset-x check-reset-random check-clocks-routed \
	  clock-arrival-at-pins check-grade worst-paths SCAN_NETLIST=$(ECO2_LAYOUT)/final.v; status=$$?; \
	  $(MAKE) -k eco2-checks eco2-spares eco2-marks eco2-marks-case eco2-leaves eco2-plan-paths \
	    eco2-bench eco2-bench-case eco2-trace || status=1; \
	  exit $$status

eco2-signoff: eco2-src eco2-synth eco2-gds $(ECO2_DIR)/synth/ipp_paired.v
	signoff run $(ECO2_CONFIG) -j $(THREADS) 2>&1 | tee $(ECO2_DIR)/signoff.log; \
	  status=$$?; \
	  $(MAKE) eco2-own-checks || status=1; \
	  exit $$status


# release 1.6: the fast grade, release 1.5's function at a 10 ns core clock in
# release 1.5's outline. The patches go onto a copy of release 1.5's sources,
# synthesis starts afresh at the grade's constraints, and the layout runs the
# release 1.4 stages with flow/fast.tcl read last
FAST_DIR = build/fast
FAST_SRC = $(FAST_DIR)/src
FAST_LAYOUT = $(FAST_DIR)/layout
FAST_CONFIG = signoff/ipp_fast.toml
FAST_SIGNOFF_DIR = build/signoff/ipp_fast
FAST_SDC = constraints/ipp_fast.sdc
FAST_SETTINGS = flow/compact.tcl flow/low_power.tcl flow/tapeout.tcl flow/fast.tcl
FAST_PATCHES = fast/rtl.patch fast/repair.patch fast/repair2.patch fast/tb.patch
FAST_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("fast/design.json"))["files"])')
FAST_MODELS = tb/models/sky130_fd_sc_hd__sdlclkp_4.v $(FAST_SRC)/tb/models/sky130_fd_sc_hd__conb_1.v $(SRAM_MODEL)

include fast/bench.mk
include fast/gate.mk

.PHONY: fast-src fast-synth fast-place fast-layout fast-gds fast-bench fast-ci-place fast-equiv
fast-src: $(FAST_SRC)/sources.sum

$(FAST_SRC)/sources.sum: $(ECO2_SRC)/sources.sum $(FAST_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$(FAST_DIR)/sources.new.$$$$; sha256sum $(ECO2_SRC)/sources.sum $(FAST_PATCHES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else \
	  set -e; rm -rf $(FAST_SRC); mkdir -p $(FAST_SRC); cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(FAST_SRC)/; \
	  for patch in $(FAST_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FAST_SRC) < $$patch; done; \
	  mv $$new $@; echo "fast: patched sources in $(FAST_SRC)"; fi

fast-synth: $(FAST_DIR)/synth/ipp.v

$(FAST_DIR)/synth/ipp.v: $(FAST_SRC)/sources.sum $(FAST_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	$(FAST_SYNTH) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# every bench run on the release's sources, with the macro clock check
fast-bench: fast-src
	SRC=$(FAST_SRC) OUT=$(FAST_DIR)/bench EXTRA=tests/power/port_clocks.sv sh eco2/run_bench.sh

# the release's stages, reports and checks, pointed at its folders
FAST_MAKE = $(MAKE) FLOW_SETTINGS="$(FAST_SETTINGS)" NETLIST=$(FAST_DIR)/synth/ipp.v SDC=$(FAST_SDC) PIN_PLAN=fast/pins.csv \
	LAYOUT_DIR=$(FAST_LAYOUT) FINAL_DIR=$(FAST_DIR)/final VIEWS_DIR=$(FAST_DIR)/views \
	CHECK_DIR=$(FAST_DIR)/checks VIEW_WORK_DIR=$(FAST_DIR)/views_work SIGNOFF_DIR=$(FAST_SIGNOFF_DIR) \
	GRADE_DEF=$(FAST_LAYOUT)/final.def RESET_DESIGN=fast/design.json RESET_MODELS="$(FAST_MODELS)" \
	RESET_VALUES=$(FAST_DIR)/reset_values.csv \
	VIEWS_CONFIG=$(FAST_CONFIG) VIEWS_SPEC="--spec-column 'release 1.6' --period clk=10 --period aclk=20" \
	GRADE_REPORT="$(PYTHON) scripts/grade_report.py --tech-lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_KIT_LEF) --signoff-config $(FAST_CONFIG)"

fast-place: fast-synth
	$(FAST_MAKE) place

fast-layout: fast-synth
	$(FAST_MAKE) place final

fast-gds: fast-layout
	$(FAST_MAKE) gds

# CI: the release through global placement and stitching with its checks,
# and the equivalence of that netlist with the release's RTL
fast-ci-place: fast-synth
	$(FAST_MAKE) ci-place

fast-equiv: fast-synth
	$(MAKE) equiv-place PLACED_NETLIST=$(FAST_LAYOUT)/scan_stitch.v SYNTH_DIR=$(FAST_DIR)/synth \
	  EQUIV_DIR=$(FAST_DIR)/equiv RTL_FILES="$(FAST_RTL_FILES)"

fast-views: fast-gds fast-spares
	$(FAST_MAKE) views
	cp $(FAST_DIR)/checks/spares.csv $(FAST_DIR)/views/ipp_spares.csv

fast-check-views: fast-views
	$(FAST_MAKE) check-views
	$(MAKE) fast-lef-check

fast-picture: fast-synth
	$(FAST_MAKE) doc-picture DOC_PICTURE=$(DOC_PICTURE) PICTURE_SPARES=1

# the reset values of release 1.6: release 1.2's table with the new ID
.PHONY: fast-views fast-check-views fast-picture fast-reset-values fast-spares fast-marks fast-marks-case \
	fast-leaf-headroom fast-lef-check fast-own-checks fast-signoff fast-paths
fast-reset-values: $(FAST_DIR)/reset_values.csv

$(FAST_DIR)/reset_values.csv: tests/reset_random/reset_values.csv
	@mkdir -p $(@D)
	sed -e 's/^ID,0x000,0x49505001$$/ID,0x000,0x49505020/' $< > $@
	grep -q '^ID,0x000,0x49505020$$' $@

# the spare check on release 1.6: base 2, revision 0, reach of every master
FAST_SPARE_CHECK = $(PYTHON) scripts/spares.py --lef $(SC_LEF) --mix-settings flow/tapeout.tcl --spec doc/spec.rst \
	--netlist $(FAST_DIR)/synth/ipp.v
fast-spares: fast-layout
	@mkdir -p $(FAST_DIR)/checks
	$(FAST_SPARE_CHECK) --def $(FAST_LAYOUT)/final.def --revision 0 --list $(FAST_DIR)/checks/spares.csv \
	  | tee $(FAST_DIR)/checks/spares.rpt

fast-marks: fast-layout
	@mkdir -p $(FAST_DIR)/checks
	MARKS_DB=$(FAST_LAYOUT)/final.odb FLOW_SETTINGS="$(FAST_SETTINGS)" $(PNR_BATCH) flow/check_marks.tcl 2>&1 \
	  | tee $(FAST_DIR)/checks/marks.rpt
	grep -q '^marks check: PASS$$' $(FAST_DIR)/checks/marks.rpt

fast-marks-case: fast-layout
	$(MAKE) tapeout-marks-case MARKS_CASE_START=$(FAST_LAYOUT)/final.odb MARKS_CASE=$(FAST_DIR)/checks/marks_case

# room of the clock leaves for one more register, and the worst register
# clock pin at the typical corner against the grade's aim of 140 ps
fast-leaf-headroom: fast-layout $(SRAM_LIB)
	@mkdir -p $(FAST_DIR)/checks
	FLOW_SETTINGS="$(FAST_SETTINGS)" $(PYTHON) scripts/leaf_headroom.py --sdc $(FAST_SDC) --tcl flow/leaf_headroom.tcl \
	  --pnr "$(PNR_BATCH)" --corner tt_025C_1v80=$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib,$(SRAM_LIB) \
	  --corner ss_100C_1v60=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib,$(SRAM_LIB) --db $(FAST_LAYOUT)/final.odb \
	  --spef ss_100C_1v60=$(FAST_LAYOUT)/final_ss_100C_1v60.spef --work $(FAST_DIR)/checks/leaf_headroom \
	  --csv $(FAST_DIR)/checks/leaf_headroom.csv | tee $(FAST_DIR)/checks/leaf_headroom.rpt
	awk '/^worst register clock pin slew at tt_025C_1v80:/ {found = 1; print "aim 140 ps:", ($$8 <= 140.0 ? "met" : "missed")} \
	  END {exit !found}' $(FAST_DIR)/checks/leaf_headroom.rpt

# the abstract of release 1.6 against release 1.5's: the same size, pins and
# pin shapes, while the obstructions and antenna figures of a new layout may
# differ and are listed; a copy with one pin shape more on an interface
# pin and an unknown statement must each fail
FAST_LEF_CASES = shape unparsed
fast-lef-check: fast-views eco2-views
	@mkdir -p $(FAST_DIR)/checks/lef_case
	$(PYTHON) scripts/lef_compare.py --outline-and-pins $(ECO2_DIR)/views/ipp.lef $(FAST_DIR)/views/ipp.lef \
	  > $(FAST_DIR)/checks/lef.rpt; status=$$?; cat $(FAST_DIR)/checks/lef.rpt; test $$status -eq 0
	$(PYTHON) tests/lef_broken/make_case.py --lef $(FAST_DIR)/views/ipp.lef --pin pix_in_valid --out $(FAST_DIR)/checks/lef_case
	@for case in $(FAST_LEF_CASES); do \
	  $(PYTHON) scripts/lef_compare.py --outline-and-pins $(ECO2_DIR)/views/ipp.lef $(FAST_DIR)/checks/lef_case/$$case.lef \
	    > $(FAST_DIR)/checks/lef_case/$$case.rpt; \
	  status=$$?; echo "$$case: $$(grep -m1 '^FAIL\|unparsed' $(FAST_DIR)/checks/lef_case/$$case.rpt)"; \
	  test $$status -eq 1 || { echo "fast-lef-check: the broken case $$case was not rejected"; exit 1; }; done
	@echo "fast-lef-check: the comparison rejected every broken copy"

# setup endpoints within 1 ns by unit pair, placed and routed
fast-paths: fast-layout
	@mkdir -p $(FAST_DIR)/checks
	LAYOUT_DIR=$(FAST_LAYOUT) FLOW_SETTINGS="$(FAST_SETTINGS)" SDC=$(FAST_SDC) PATH_REPORT=$(FAST_DIR)/checks/place_classes.rpt \
	  $(PNR_BATCH) flow/path_classes.tcl > $(FAST_DIR)/checks/place_classes.log 2>&1
	LAYOUT_DIR=$(FAST_LAYOUT) FLOW_SETTINGS="$(FAST_SETTINGS)" SDC=$(FAST_SDC) PATH_STAGE=final \
	  PATH_SPEF=$(FAST_LAYOUT)/final_ss_100C_1v60.spef PATH_REPORT=$(FAST_DIR)/checks/final_classes.rpt \
	  $(PNR_BATCH) flow/path_classes.tcl > $(FAST_DIR)/checks/final_classes.log 2>&1
	head -30 $(FAST_DIR)/checks/final_classes.rpt

# the own checks of release 1.6
fast-own-checks: fast-src fast-layout fast-reset-values
	$(FAST_MAKE) -k check-scan check-reset-x check-reset-random check-clocks-routed \
	  clock-arrival-at-pins check-grade worst-paths SCAN_NETLIST=$(FAST_LAYOUT)/final.v; status=$$?; \
	  $(MAKE) -k fast-spares fast-marks fast-marks-case fast-leaf-headroom fast-paths fast-bench fast-bench-case \
	    fast-trace fast-trace-case fast-config-assert fast-config-assert-case fast-config-depth fast-config-depth-case \
	    fast-gate-clocks fast-gate-clocks-case fast-repair fast-repair-case fast-repair2-case || status=1; \
	  exit $$status

fast-signoff: fast-src fast-synth fast-gds
	signoff run $(FAST_CONFIG) -j $(THREADS) 2>&1 | tee $(FAST_DIR)/signoff.log; \
	  status=$$?; \
	  $(MAKE) fast-own-checks || status=1; \
	  exit $$status
