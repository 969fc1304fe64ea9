# release 1.6 against release 1.5: the bench, the output ports run by run,
# the premise of the configuration multicycle and its structural bound
FAST_CASE = $(FAST_DIR)/bench_case
FAST_BACK = $(FAST_DIR)/trace_back
FAST_TRACE_CASE = $(FAST_DIR)/trace_case
FAST_ASSERT = $(FAST_DIR)/config_assert
FAST_ASSERT_CASE = $(FAST_DIR)/config_assert_case
FAST_DEPTH = $(FAST_DIR)/checks
# north and AXI handshakes that may move in time while carrying the same
# transfers; release 1.6 moves none
FAST_MOVED_HANDSHAKES ?=

.PHONY: fast-bench-case fast-trace fast-trace-case fast-config-assert fast-config-assert-case \
	fast-config-depth fast-config-depth-case

# the grade's bench must fail on release 1.5's RTL, and only where it reads ID
fast-bench-case: fast-src eco2-src
	rm -rf $(FAST_CASE) && mkdir -p $(FAST_CASE)/src
	cp -r $(ECO2_SRC)/rtl $(FAST_SRC)/tb $(FAST_CASE)/src/
	SRC=$(FAST_CASE)/src OUT=$(FAST_CASE)/work sh eco2/run_bench.sh > $(FAST_CASE)/result.log; \
	  status=$$?; cat $(FAST_CASE)/result.log; test $$status -eq 1
	$(PYTHON) scripts/id_only.py --logs $(FAST_CASE)/work/logs --expect 0x49505020 --read 0x49505011 \
	  | tee $(FAST_CASE)/id.rpt
	grep 'fails on ID alone' $(FAST_CASE)/id.rpt | awk '{print $$1}' | sort > $(FAST_CASE)/id_runs.txt
	@echo "fast-bench-case: the runs that read ID:" $$(cat $(FAST_CASE)/id_runs.txt)

# Output ports of every bench run against release 1.5. With ID set back to
# 0x49505011 and release 1.5's bench the ports agree cycle by cycle in the 12
# runs and the clipping run; as released they differ only in the runs that
# read ID. On a difference the ports are compared one by one, which lists
# every handshake that only moved in time.
fast-trace: fast-src eco2-src fast-bench-case
	rm -rf $(FAST_BACK) && mkdir -p $(FAST_BACK)/src && cp -r $(FAST_SRC)/rtl $(ECO2_SRC)/tb $(FAST_BACK)/src/
	sed -i -e "s/ID_BASE = 4'h[0-9a-fA-F];/ID_BASE = 4'h1;/" -e "s/ID_METAL = 4'h[0-9a-fA-F];/ID_METAL = 4'h1;/" \
	  $(FAST_BACK)/src/rtl/ipp_regs.sv
	diff $(FAST_SRC)/rtl/ipp_regs.sv $(FAST_BACK)/src/rtl/ipp_regs.sv | grep '^[<>]' > $(FAST_BACK)/id.diff || true
	cat $(FAST_BACK)/id.diff
	test $$(grep -c '^>' $(FAST_BACK)/id.diff) -eq 2 && test $$(grep -c '^<' $(FAST_BACK)/id.diff) -eq 2
	test $$(grep -c "^> *localparam logic \[3:0\] ID_BASE = 4'h1;$$\|^> *localparam logic \[3:0\] ID_METAL = 4'h1;$$" \
	  $(FAST_BACK)/id.diff) -eq 2
	diff -r -x ipp_regs.sv $(FAST_SRC)/rtl $(FAST_BACK)/src/rtl
	sh scripts/port_trace.sh $(ECO2_SRC) $(FAST_BACK)/src $(FAST_BACK)/work > $(FAST_DIR)/trace_back.log; \
	  status=$$?; sh fast/trace_clipped.sh $(FAST_BACK)/work >> $(FAST_DIR)/trace_back.log || status=1; \
	  cat $(FAST_DIR)/trace_back.log; \
	  if [ $$status -ne 0 ]; then \
	    SRC=$(ECO2_SRC) OUT=$(FAST_BACK)/ports/a EXTRA=tests/fast/port_digests.sv sh eco2/run_bench.sh > /dev/null; \
	    SRC=$(FAST_BACK)/src OUT=$(FAST_BACK)/ports/b EXTRA=tests/fast/port_digests.sv sh eco2/run_bench.sh > /dev/null; \
	    $(PYTHON) fast/port_compare.py --a $(FAST_BACK)/ports/a/logs --b $(FAST_BACK)/ports/b/logs \
	      --moved "$(FAST_MOVED_HANDSHAKES)" | tee $(FAST_DIR)/trace_ports.log; \
	  fi
	sh scripts/port_trace.sh $(ECO2_SRC) $(FAST_SRC) $(FAST_DIR)/trace > $(FAST_DIR)/trace.log; \
	  sh fast/trace_clipped.sh $(FAST_DIR)/trace >> $(FAST_DIR)/trace.log; cat $(FAST_DIR)/trace.log
	sed -n -e 's/^port_trace: \(.*\) differs or failed.*/\1/p' -e 's/^trace_clipped: \(test=clipped\) differs or failed.*/\1/p' \
	  $(FAST_DIR)/trace.log | tr '= ' '__' | sort > $(FAST_DIR)/trace_differ.txt
	test -s $(FAST_DIR)/trace_differ.txt && cmp $(FAST_DIR)/trace_differ.txt $(FAST_CASE)/id_runs.txt
	@echo "fast-trace: the ports differ from release 1.5 only in the runs that read ID:" $$(cat $(FAST_DIR)/trace_differ.txt)

# the comparison must reject a copy whose east data register loads a cycle early
fast-trace-case: fast-src eco2-src
	rm -rf $(FAST_TRACE_CASE) && mkdir -p $(FAST_TRACE_CASE)/src && cp -r $(FAST_SRC)/rtl $(ECO2_SRC)/tb $(FAST_TRACE_CASE)/src/
	sed -i -e "s/ID_BASE = 4'h[0-9a-fA-F];/ID_BASE = 4'h1;/" -e "s/ID_METAL = 4'h[0-9a-fA-F];/ID_METAL = 4'h1;/" \
	  $(FAST_TRACE_CASE)/src/rtl/ipp_regs.sv
	sed -i 's/pix_out_data <= result_data;/pix_out_data <= result;/' $(FAST_TRACE_CASE)/src/rtl/ipp_output.sv
	! cmp -s $(FAST_SRC)/rtl/ipp_output.sv $(FAST_TRACE_CASE)/src/rtl/ipp_output.sv
	sh scripts/port_trace.sh $(ECO2_SRC) $(FAST_TRACE_CASE)/src $(FAST_TRACE_CASE)/work > $(FAST_TRACE_CASE)/result.log; \
	  status=$$?; cat $(FAST_TRACE_CASE)/result.log; test $$status -eq 1
	grep -q '^port_trace: test=workload differs or failed' $(FAST_TRACE_CASE)/result.log
	@echo "fast-trace-case: the comparison rejected the broken sources"

# every bench run with the premise of the configuration multicycle bound in
fast-config-assert: fast-src
	rm -rf $(FAST_ASSERT)
	SRC=$(FAST_SRC) OUT=$(FAST_ASSERT) EXTRA=tests/fast/config_static.sv sh eco2/run_bench.sh \
	  | tee $(FAST_DIR)/config_assert.log
	for log in $(FAST_ASSERT)/logs/*.log; do \
	  echo "$$(basename $$log .log): $$(grep -h '^CONFIG_STATIC' $$log)"; \
	  grep -q '^CONFIG_STATIC' $$log || exit 1; \
	done | tee -a $(FAST_DIR)/config_assert.log
	test $$(ls $(FAST_ASSERT)/logs/*.log | wc -l) -eq 13

# the premise must fire on a register file that takes writes while enabled;
# the weights run writes the weights during a frame
fast-config-assert-case: fast-src
	rm -rf $(FAST_ASSERT_CASE) && mkdir -p $(FAST_ASSERT_CASE)/src && cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_ASSERT_CASE)/src/
	sed -i 's/assign unlocked = !cfg_enable && idle;/assign unlocked = 1'"'"'b1;/' $(FAST_ASSERT_CASE)/src/rtl/ipp_regs.sv
	grep -q "assign unlocked = 1'b1;" $(FAST_ASSERT_CASE)/src/rtl/ipp_regs.sv
	SRC=$(FAST_ASSERT_CASE)/src OUT=$(FAST_ASSERT_CASE)/work EXTRA=tests/fast/config_static.sv sh eco2/run_bench.sh \
	  > $(FAST_ASSERT_CASE)/result.log; status=$$?; cat $(FAST_ASSERT_CASE)/result.log; test $$status -eq 1
	grep -l 'config_static: a protected word changed' $(FAST_ASSERT_CASE)/work/logs/*.log | tee $(FAST_ASSERT_CASE)/fired.txt
	grep -m1 'config_static: a protected word changed' $(FAST_ASSERT_CASE)/work/logs/test_weights.log
	@echo "fast-config-assert-case: the premise fired on the unlocked register file"

# register stages from the configuration words to the east registers;
# FRAME_LINES keeps one-cycle paths, so it is listed and not held to four
fast-config-depth: fast-synth
	@mkdir -p $(FAST_DEPTH)
	$(PYTHON) scripts/config_depth.py --netlist $(FAST_DIR)/synth/ipp.v --single-cycle 'u_regs.g_word[0]' | tee $(FAST_DEPTH)/config_depth.rpt

# a word one register from pix_out_data, a missing and an unreadable netlist must fail
fast-config-depth-case:
	@mkdir -p $(FAST_DEPTH)/depth_case
	$(PYTHON) scripts/config_depth.py --netlist tests/fast/depth_short.v > $(FAST_DEPTH)/depth_case/short.rpt; \
	  status=$$?; cat $(FAST_DEPTH)/depth_case/short.rpt; test $$status -eq 1
	grep -q '^FAIL a word reaches the east registers in 2 stages' $(FAST_DEPTH)/depth_case/short.rpt
	grep -q '^config depth: FAIL$$' $(FAST_DEPTH)/depth_case/short.rpt
	$(PYTHON) scripts/config_depth.py --netlist $(FAST_DEPTH)/depth_case/missing.v > $(FAST_DEPTH)/depth_case/missing.rpt; \
	  status=$$?; cat $(FAST_DEPTH)/depth_case/missing.rpt; test $$status -eq 1
	sed 's/^  sky130_fd_sc_hd__inv_1 _1_ (/  sky130_fd_sc_hd__inv_1 #(.SIZE(1)) _1_ (/' tests/fast/depth_short.v \
	  > $(FAST_DEPTH)/depth_case/unparsed.v
	! cmp -s tests/fast/depth_short.v $(FAST_DEPTH)/depth_case/unparsed.v
	$(PYTHON) scripts/config_depth.py --netlist $(FAST_DEPTH)/depth_case/unparsed.v > $(FAST_DEPTH)/depth_case/unparsed.rpt; \
	  status=$$?; cat $(FAST_DEPTH)/depth_case/unparsed.rpt; test $$status -eq 1
	grep -q '^FAIL unparsed netlist' $(FAST_DEPTH)/depth_case/unparsed.rpt
	@echo "fast-config-depth-case: the depth check rejected the short path and the bad netlists"

# Directed cases of the abort and stream repair. Every run passes on the
# release's sources. On the sources without fast/repair.patch exactly the
# runs of its cases below pass: a control, the places and offsets at which
# the unrepaired streams happened to agree, and two guards of rules that
# release 1.5 already kept.
FAST_REPAIR = $(FAST_DIR)/repair
FAST_REPAIR_CASE = $(FAST_DIR)/repair_case
FAST_REPAIR_CASES = aresetn_sof aresetn_row5 aresetn_row6 aresetn_row7 aresetn_row8 realign tail_drop \
	tail_stall tail_sof_no_sol tail_eol_col0 tail_valid_low lag_arm lag_arm_early tail_drop_prompt \
	idle_drop_prompt realign_sweep drain_after_eof drain_idle_drop enable_after_eof aresetn_tail aresetn_lines3
FAST_REPAIR_CONTROLS = lag_arm_early enable_after_eof aresetn_tail \
	$(foreach offset,0 2 3 4,idle_drop_prompt+offset=$(offset)) \
	$(foreach gap,0 3,$(foreach column,0 3 768 1357 1534,realign_sweep+row=0+column=$(column)+gap=$(gap)) \
	  $(foreach column,0 3 768,realign_sweep+row=1+column=$(column)+gap=$(gap)))

.PHONY: fast-repair fast-repair-case

fast-repair: fast-src
	rm -rf $(FAST_REPAIR)
	SRC=$(FAST_SRC) OUT=$(FAST_REPAIR) SIM="$(REPAIR_SIM)" JOBS=4 sh tests/fast/run_repair.sh | tee $(FAST_DIR)/repair.log; \
	  test $$(grep -c ' pass$$' $(FAST_DIR)/repair.log) -gt 0 && grep -q '^repair cases: \([0-9]*\) of \1 pass$$' $(FAST_DIR)/repair.log

fast-repair-case: eco2-src
	rm -rf $(FAST_REPAIR_CASE) && mkdir -p $(FAST_REPAIR_CASE)/src
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(FAST_REPAIR_CASE)/src/
	for patch in fast/rtl.patch fast/tb.patch; do patch -s -p1 -d $(FAST_REPAIR_CASE)/src < $$patch || exit 1; done
	SRC=$(FAST_REPAIR_CASE)/src OUT=$(FAST_REPAIR_CASE)/work SIM="$(REPAIR_SIM)" JOBS=4 CASES="$(FAST_REPAIR_CASES)" \
	  sh tests/fast/run_repair.sh > $(FAST_REPAIR_CASE)/result.log; status=$$?; cat $(FAST_REPAIR_CASE)/result.log; test $$status -eq 1
	sed -n 's/^\([a-z0-9_+=]*\) pass$$/\1/p' $(FAST_REPAIR_CASE)/result.log | sort > $(FAST_REPAIR_CASE)/passed.txt
	echo $(FAST_REPAIR_CONTROLS) | tr ' ' '\n' | sort > $(FAST_REPAIR_CASE)/controls.txt
	cmp $(FAST_REPAIR_CASE)/passed.txt $(FAST_REPAIR_CASE)/controls.txt
	@echo "fast-repair-case: without the repair every run fails but the $$(wc -l < $(FAST_REPAIR_CASE)/controls.txt) listed"

# On the sources without fast/repair2.patch exactly these runs of the second
# repair's cases pass: the places at which the streams still agreed, the sof
# at row 1, column 700 with no blanking, and the frame length made shorter.
FAST_REPAIR2_CASE = $(FAST_DIR)/repair2_case
FAST_REPAIR2_CASES = sof_in_frame sof_restart lines_drain lines_drain_aresetn
FAST_REPAIR2_CONTROLS = $(foreach blank,0 6000,sof_in_frame+row=0+column=5+blank=$(blank) \
	  sof_in_frame+row=1+column=5+blank=$(blank) sof_restart+blank=$(blank)) \
	sof_in_frame+row=1+column=700+blank=0 lines_drain+from=3+to=2 lines_drain_aresetn+from=3+to=2

.PHONY: fast-repair2-case

fast-repair2-case: eco2-src
	rm -rf $(FAST_REPAIR2_CASE) && mkdir -p $(FAST_REPAIR2_CASE)/src
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(FAST_REPAIR2_CASE)/src/
	for patch in fast/rtl.patch fast/repair.patch fast/tb.patch; do \
	  patch -s -p1 -d $(FAST_REPAIR2_CASE)/src < $$patch || exit 1; done
	SRC=$(FAST_REPAIR2_CASE)/src OUT=$(FAST_REPAIR2_CASE)/work SIM="$(REPAIR_SIM)" JOBS=4 CASES="$(FAST_REPAIR2_CASES)" \
	  sh tests/fast/run_repair.sh > $(FAST_REPAIR2_CASE)/result.log; status=$$?; cat $(FAST_REPAIR2_CASE)/result.log; \
	  test $$status -eq 1
	sed -n 's/^\([a-z0-9_+=]*\) pass$$/\1/p' $(FAST_REPAIR2_CASE)/result.log | sort > $(FAST_REPAIR2_CASE)/passed.txt
	echo $(FAST_REPAIR2_CONTROLS) | tr ' ' '\n' | sort > $(FAST_REPAIR2_CASE)/controls.txt
	cmp $(FAST_REPAIR2_CASE)/passed.txt $(FAST_REPAIR2_CASE)/controls.txt
	@echo "fast-repair2-case: without the second repair every run of its cases fails but the $$(wc -l < $(FAST_REPAIR2_CASE)/controls.txt) listed"
