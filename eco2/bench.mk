# release 1.5: STATUS.CLIPPED and ID 0x49505011 over release 1.4's sources.
# The RTL, model and bench patches go onto a copy of release 1.4's RTL and
# bench and of ECO 1's model, and the patched model writes the copy's vectors.
# The copy is made again only when the content of a source or a patch changes
ECO2_DIR ?= build/eco2
ECO2_SRC ?= $(ECO2_DIR)/src
ECO2_PATCHES = eco2/rtl.patch eco2/model.patch eco2/tb.patch

.PHONY: eco2-src eco2-bench eco2-bench-case eco2-trace
eco2-src: $(ECO2_SRC)/sources.sum

# cases c0 to c9 must come out as ECO 1 wrote them, so that the 12 runs of
# release 1.4 keep their vectors
$(ECO2_SRC)/sources.sum: $(TO_SRC)/sources.sum $(ECO_SRC)/sources.sum $(ECO2_PATCHES) FORCE
	@mkdir -p $(@D)
	@new=$(ECO2_DIR)/sources.new.$$$$; sha256sum $(TO_SRC)/sources.sum $(ECO_SRC)/sources.sum $(ECO2_PATCHES) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else \
	  set -e; rm -rf $(ECO2_SRC); mkdir -p $(ECO2_SRC)/tests/cases; \
	  cp -r $(TO_SRC)/rtl $(TO_SRC)/tb $(ECO_SRC)/model $(ECO2_SRC)/; \
	  for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; done; \
	  $(PYTHON) $(ECO2_SRC)/model/gen_cases.py --out $(ECO2_SRC)/tests/cases; \
	  for file in $(ECO_SRC)/tests/cases/*.hex; do \
	    cmp $$file $(ECO2_SRC)/tests/cases/$$(basename $$file); done; \
	  mv $$new $@; echo "eco2: patched sources in $(ECO2_SRC)"; fi

# every bench run on the release's sources, with the macro clock check
eco2-bench: eco2-src
	SRC=$(ECO2_SRC) OUT=$(ECO2_DIR)/bench EXTRA=tests/power/port_clocks.sv sh eco2/run_bench.sh

# the clipping run must fail on release 1.4's RTL and pass on the release's,
# and on release 1.4's RTL every run must pass or fail on ID and CLIPPED alone
ECO2_CASE = $(ECO2_DIR)/bench_case
eco2-bench-case: eco2-src tapeout-src
	sh eco2/bench_release_rtl.sh --all --release-rtl $(TO_SRC)/rtl --patched-rtl $(ECO2_SRC)/rtl --out $(ECO2_CASE)
	rm -rf $(ECO2_CASE)/broken && mkdir -p $(ECO2_CASE)/broken
	sed 's/: CLIPPED low: /: frame 3 case 10 pixel (768, 1): /' $(ECO2_CASE)/release/logs/test_clipped.log \
	  > $(ECO2_CASE)/broken/test_clipped.log
	$(PYTHON) eco2/clip_only.py --logs $(ECO2_CASE)/broken --expect 0x49505011 --read 0x49505010 \
	  > $(ECO2_CASE)/broken.rpt; status=$$?; cat $(ECO2_CASE)/broken.rpt; test $$status -eq 1
	grep -q '^test_clipped  *FAIL 1 errors other than ID and CLIPPED' $(ECO2_CASE)/broken.rpt
	@echo "eco2-bench-case: the classification rejected a pixel error"

# output ports of every bench run against release 1.4: on a copy with ID set
# back to 0x49505010 and CLIPPED read as 0 the ports agree cycle by cycle, in
# release 1.4's runs (with its bench) and in the clipping run (both sides
# failing alike), and as released they differ only in the runs that read ID
# or CLIPPED
ECO2_BACK = $(ECO2_DIR)/trace_back
eco2-trace: eco2-src tapeout-src eco2-bench-case
	rm -rf $(ECO2_BACK) && mkdir -p $(ECO2_BACK)/src && cp -r $(ECO2_SRC)/rtl $(TO_SRC)/tb $(ECO2_BACK)/src/
	sed -i -e "s/ID_METAL = 4'h1;/ID_METAL = 4'h0;/" \
	  -e "s/STATUS: read_value = {13'd0, status};/STATUS: read_value = {13'd0, 1'b0, status[17:0]};/" \
	  $(ECO2_BACK)/src/rtl/ipp_regs.sv
	test $$(grep -c "ID_METAL = 4'h0;\|STATUS: read_value = {13'd0, 1'b0, status\[17:0\]};" \
	  $(ECO2_BACK)/src/rtl/ipp_regs.sv) -eq 2
	sh scripts/port_trace.sh $(TO_SRC) $(ECO2_BACK)/src $(ECO2_BACK)/work | tee $(ECO2_DIR)/trace_back.log
	sh eco2/trace_clipped.sh $(TO_SRC)/rtl $(ECO2_BACK)/src/rtl $(ECO2_BACK)/clipped | tee -a $(ECO2_DIR)/trace_back.log
	sh scripts/port_trace.sh $(TO_SRC) $(ECO2_SRC) $(ECO2_DIR)/trace > $(ECO2_DIR)/trace.log; cat $(ECO2_DIR)/trace.log
	grep '^port_trace: .* differs or failed' $(ECO2_DIR)/trace.log | sed 's/^port_trace: \(.*\) differs or failed.*/\1/' \
	  | tr '= ' '__' | sort > $(ECO2_DIR)/trace_differ.txt
	grep 'fails on ID and CLIPPED alone' $(ECO2_DIR)/bench_case/release/clip.rpt | awk '{print $$1}' \
	  | grep -v '^test_clipped$$' | sort > $(ECO2_DIR)/trace_read_runs.txt
	test -s $(ECO2_DIR)/trace_differ.txt && cmp $(ECO2_DIR)/trace_differ.txt $(ECO2_DIR)/trace_read_runs.txt
	sh eco2/trace_clipped.sh $(TO_SRC)/rtl $(ECO2_SRC)/rtl $(ECO2_DIR)/trace_clipped > $(ECO2_DIR)/trace_clipped.log; \
	  status=$$?; cat $(ECO2_DIR)/trace_clipped.log; test $$status -eq 1
	grep -q '^trace_clipped: test=clipped differs' $(ECO2_DIR)/trace_clipped.log
	@echo "eco2-trace: the ports differ from release 1.4 only in the runs that read ID or CLIPPED:" \
	  $$(cat $(ECO2_DIR)/trace_differ.txt) test_clipped
