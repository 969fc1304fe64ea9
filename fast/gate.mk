# release 1.6: the macro clock check on the final netlist, in every run of the
# grade's bench on the kit's functional cell models
GATE_DIR = $(FAST_DIR)/gate
GATE_NETLIST ?= $(FAST_LAYOUT)/final.v
GATE_RTL = $(GATE_DIR)/rtl
GATE_CASE = $(GATE_DIR)/case

# The scan check's command already runs a netlist on the functional cell
# models without timing, so it is pointed at the bench's top here. The kit's
# cell file holds the clock gate and tie cells, whose bench copies would
# define them twice.
GATE_SIM = $(patsubst scan_shift_tb,ipp_tb,$(SCAN_SHIFT_SIM))
GATE_BENCH = $(PYTHON) scripts/gate_bench.py --design fast/design.json --bench $(FAST_SRC)/tb/ipp_tb.sv \
	--checker tests/fast/port_clocks_netlist.sv --sim "$(GATE_SIM)" $(addprefix --model ,$(CELL_MODELS) $(SRAM_MODEL))

.PHONY: fast-gate-clocks fast-gate-clocks-case

# the RTL runs with the wrapper's check give each macro's edge count for the comparison
fast-gate-clocks: fast-src
	@test -s $(GATE_NETLIST) || { echo "fast-gate-clocks: no netlist $(GATE_NETLIST)"; exit 1; }
	rm -rf $(GATE_RTL) $(GATE_DIR)/final && mkdir -p $(GATE_DIR)
	SRC=$(FAST_SRC) OUT=$(GATE_RTL) EXTRA=tests/power/port_clocks.sv sh scripts/run_bench.sh | tee $(GATE_DIR)/rtl.log
	$(GATE_BENCH) --netlist $(GATE_NETLIST) --rtl-logs $(GATE_RTL)/logs --work $(GATE_DIR)/final \
	  | tee $(GATE_DIR)/final.rpt

# Two broken copies of the netlist must make the check fail in the workload
# run: one with the enable of u_lag0's port 0 clock gate tied high, one with
# the csb0 and csb1 pins of u_cal0's macro swapped.
fast-gate-clocks-case: fast-src
	@test -s $(GATE_NETLIST) || { echo "fast-gate-clocks-case: no netlist $(GATE_NETLIST)"; exit 1; }
	rm -rf $(GATE_CASE) && mkdir -p $(GATE_CASE)
	sed -e 's/\(u_lag\.u_lag0\.u_gate0\.u_cell  (\.GATE(\)[^)]*)/\11'"'"'b1)/' $(GATE_NETLIST) > $(GATE_CASE)/gate.v
	sed -e '/u_cal_fifo\.u_cal0\.u_macro  (/,/);$$/ { s/\.csb0(/.csb_swap(/; s/\.csb1(/.csb0(/; s/\.csb_swap(/.csb1(/ }' \
	  $(GATE_NETLIST) > $(GATE_CASE)/csb.v
	diff $(GATE_NETLIST) $(GATE_CASE)/gate.v > $(GATE_CASE)/gate.diff; test $$? -eq 1
	cat $(GATE_CASE)/gate.diff
	test $$(grep -c '^>.*u_gate0\.u_cell  (\.GATE(1'"'"'b1)' $(GATE_CASE)/gate.diff) -eq 1
	test $$(grep -c '^<' $(GATE_CASE)/gate.diff) -eq 1
	diff $(GATE_NETLIST) $(GATE_CASE)/csb.v > $(GATE_CASE)/csb.diff; test $$? -eq 1
	cat $(GATE_CASE)/csb.diff
	test $$(grep -c '^>' $(GATE_CASE)/csb.diff) -eq 2 && test $$(grep -c '^<' $(GATE_CASE)/csb.diff) -eq 2
	@for case in gate csb; do \
	  $(GATE_BENCH) --netlist $(GATE_CASE)/$$case.v --run +test=workload --work $(GATE_CASE)/$$case \
	    > $(GATE_CASE)/$$case.rpt; \
	  status=$$?; cat $(GATE_CASE)/$$case.rpt; \
	  test $$status -eq 1 || { echo "fast-gate-clocks-case: the $$case copy was not rejected"; exit 1; }; \
	done
	grep -m1 'port_clocks: .*u_lag\.u_lag0\.u_macro\.u_port_clocks clk0 edge without a request' \
	  $(GATE_CASE)/gate/logs/test_workload.log
	grep -m1 'port_clocks: .*u_cal_fifo\.u_cal0\.u_macro\.u_port_clocks' $(GATE_CASE)/csb/logs/test_workload.log
	@echo "fast-gate-clocks-case: the check rejected both broken netlists"
