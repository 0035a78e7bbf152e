# OWN CHECKS THAT SIMULATE
SIMULATOR ?= poppy
NUM_CORES ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHANNEL ?= build/msrx_channel
TOP ?= build/msrx_top
CHECKS ?= build/own_checks
CHECK_CHANNEL ?= $(CHANNEL)
CHECK_TOP ?= $(TOP)
DESIGN_JSON ?= designs/msrx_top.json

CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := rtl/macros/fakeram7_64x256.sv rtl/macros/fakeregfile_64x64.sv
DESIGN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
DESIGN_PACKAGE := $(firstword $(DESIGN_RTL))
NETLISTS ?= $(CHECK_TOP)/final.v $(CHECK_CHANNEL)/route.v
CHANNEL_NETLIST = $(firstword $(wildcard $(CHECK_CHANNEL)/route.v) $(CHECK_CHANNEL)/place.v)
TOP_NETLIST = $(firstword $(wildcard $(CHECK_TOP)/final.v) $(CHECK_TOP)/place.v)
SIMULATE = $(SIMULATOR) sim -nospecify --threads $(NUM_CORES)

# Width of a netlist's scan_in port, which is its number of chains.
scan_ports = $$(( $$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' $(1)) + 1 ))

.PHONY: check-xprop check-scan-shift check-scan-shift-channel check-scan-shift-top

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR) $@

# X PROPAGATION AFTER RESET
# The RTL and the netlists, routed where they are, since the RTL's if and case statements can hide an
# unknown.
check-xprop: $(CELL_MODELS)
	mkdir -p $(CHECKS)/xprop
	$(SIMULATE) $(DESIGN_RTL) $(MACRO_MODELS) tests/xprop/msrx_top_xprop_tb.sv -v $(CELL_MODELS) \
	  --top msrx_top_xprop_tb > $(CHECKS)/xprop/rtl.log 2>&1 || (tail -20 $(CHECKS)/xprop/rtl.log; exit 1)
	grep -h '^XPROP' $(CHECKS)/xprop/rtl.log
	$(SIMULATE) $(DESIGN_PACKAGE) tests/xprop/msrx_top_xprop_tb.sv $(TOP_NETLIST) $(CHANNEL_NETLIST) \
	  $(MACRO_MODELS) $(CELL_MODELS) \
	  --top msrx_top_xprop_tb > $(CHECKS)/xprop/gates.log 2>&1 || (tail -20 $(CHECKS)/xprop/gates.log; exit 1)
	grep -h '^XPROP' $(CHECKS)/xprop/gates.log

# SCAN SHIFT
# Routed netlists where they are, since hold repair can put buffers into the chains.
check-scan-shift: check-scan-shift-channel check-scan-shift-top

check-scan-shift-channel: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	$(SIMULATE) -GCHAINS=$(call scan_ports,$(CHANNEL_NETLIST)) tests/scan/msrx_scan_shift_tb.sv \
	  $(CHANNEL_NETLIST) $(MACRO_MODELS) $(CELL_MODELS) --top msrx_scan_shift_tb +chains=$(CHECK_CHANNEL)/scan_chains.txt \
	  > $(CHECKS)/scan/channel.log 2>&1 || (tail -20 $(CHECKS)/scan/channel.log; exit 1)
	grep -h '^SHIFT' $(CHECKS)/scan/channel.log

check-scan-shift-top: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	$(SIMULATE) -DSCAN_TOP -GCHAINS=$(call scan_ports,$(TOP_NETLIST)) tests/scan/msrx_scan_shift_tb.sv \
	  $(TOP_NETLIST) $(CHANNEL_NETLIST) $(MACRO_MODELS) $(CELL_MODELS) --top msrx_scan_shift_tb \
	  +chains=$(CHECK_TOP)/scan_chains.txt +channel_chains=$(CHECK_CHANNEL)/scan_chains.txt \
	  > $(CHECKS)/scan/top.log 2>&1 || (tail -20 $(CHECKS)/scan/top.log; exit 1)
	grep -h '^SHIFT' $(CHECKS)/scan/top.log

# WORKLOAD ACTIVITY FOR POWER
# The RTL run gives the load and idle windows. Each window then has a run of its own on the routed
# netlists, clock trees included, which writes the activity of the whole design from the window's start and is stopped at
# its end, so the simulator's exit code is not the verdict and the log is read instead. The bench's
# time precision of 100 fs is the simulator's tick.
POWER := $(CHECKS)/power
TICKS_PER_NS := 10000

$(POWER)/rtl.log: $(DESIGN_RTL) $(BENCH_FILES) $(CELL_MODELS)
	mkdir -p $(POWER)
	$(SIMULATE) $(DESIGN_RTL) $(MACRO_MODELS) $(BENCH_FILES) -v $(CELL_MODELS) --top msrx_tb +test=workload \
	  > $@.run 2>&1 || (tail -20 $@.run; exit 1)
	grep -q '^BENCH PASS' $@.run
	mv $@.run $@

$(POWER)/%.saif: $(POWER)/rtl.log $(NETLISTS) $(CELL_MODELS)
	from=$$(awk '/^FIGURE $*_start_ns/ {printf "%d", $$3 * $(TICKS_PER_NS)}' $<); \
	to=$$(awk '/^FIGURE $*_end_ns/ {printf "%d", $$3 * $(TICKS_PER_NS)}' $<); \
	test -n "$$from" -a -n "$$to" || { echo "no $* window in $<"; exit 1; }; \
	$(SIMULATE) $(DESIGN_PACKAGE) $(BENCH_FILES) $(NETLISTS) $(MACRO_MODELS) $(CELL_MODELS) --top msrx_tb \
	  +test=workload --activity $@.run --activity-scope msrx_tb.dut --activity-from $$from -timeout $$to \
	  > $(POWER)/$*.log 2>&1; \
	if grep -q '^ERROR\|BENCH FAIL' $(POWER)/$*.log || ! grep -q '^(DURATION' $@.run; then \
	  tail -20 $(POWER)/$*.log; exit 1; \
	fi
	mv $@.run $@
