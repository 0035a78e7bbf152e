PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 4

.PHONY: ci function function-channel function-top refmodel model flow early check-floorplan equiv routed clean

# CONTINUOUS INTEGRATION
ci: check-tools refmodel function flow early check-floorplan equiv routed revb-ci

# LAYOUT AT FULL SIZE, TO GDS
flow: channel-gds top-gds top-views

check-floorplan: channel-check top-check

equiv: channel-equiv channel-equiv-route top-equiv top-equiv-route

# FUNCTION
function: function-top function-channel

function-top:
	$(SIGNOFF) run signoff/msrx_top.toml -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function-top

function-channel:
	$(SIGNOFF) run signoff/msrx_channel.toml -j $(JOBS) --only lock,design --out build/signoff/function-channel

# Limits that sign-off does not hold the design to (outside CI): minimum frames with unexpected PNs
# at line rate on the top, and the verdict delay of each class of frame at the channel. The channel
# run goes on past an assertion so that every class is measured, and any error fails the target.
BENCH_LIMITS := build/bench_limits
BENCH_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RTL = rtl/common/msrx_pkg.sv $(filter-out rtl/common/msrx_pkg.sv,$(wildcard rtl/common/*.sv)) \
            $(wildcard rtl/macros/*.sv) $(wildcard rtl/channel/*.sv)
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -v $(BENCH_CELLS)

.PHONY: bench-limits
bench-limits:
	mkdir -p $(BENCH_LIMITS)
	$(BENCH_VERILATOR) --top-module msrx_tb --Mdir $(BENCH_LIMITS)/top $(BENCH_RTL) $(wildcard rtl/top/*.sv) \
	  tb/msrx_tb_gcm_pkg.sv tb/msrx_tb.sv > $(BENCH_LIMITS)/top.log 2>&1 || (tail -20 $(BENCH_LIMITS)/top.log; exit 1)
	$(BENCH_VERILATOR) --top-module msrx_channel_bound_tb --Mdir $(BENCH_LIMITS)/channel $(BENCH_RTL) \
	  tb/msrx_tb_gcm_pkg.sv tests/unit/channel/msrx_channel_bound_tb.sv > $(BENCH_LIMITS)/channel.log 2>&1 \
	  || (tail -20 $(BENCH_LIMITS)/channel.log; exit 1)
	status=0; \
	$(BENCH_LIMITS)/top/Vmsrx_tb +test=unexpected_pn > $(BENCH_LIMITS)/unexpected_pn.log 2>&1; \
	$(BENCH_LIMITS)/channel/Vmsrx_channel_bound_tb +verilator+error+limit+1000 > $(BENCH_LIMITS)/verdict_bound.log 2>&1; \
	for run in unexpected_pn verdict_bound; do \
	  grep -h 'FIGURE\|ERROR\|FAIL\|%Error' $(BENCH_LIMITS)/$$run.log; \
	  if grep -q '^BENCH PASS' $(BENCH_LIMITS)/$$run.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_LIMITS)/$$run.log; \
	  then echo "$$run: pass"; else echo "$$run: FAIL"; status=1; fi; \
	done; \
	exit $$status

refmodel:
	$(PYTHON) model/test_msrx_model.py

# Every channel assertion and the testbench's completion bound must fire on its planted fault from
# tests/faults, and the unchanged design must pass the same runs (outside CI).
.PHONY: assertion-faults
assertion-faults:
	tests/faults/run.sh

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -f formal/Makefile.model model

# SIGN-OFF CHECKS OF THE ROUTED LAYOUTS
# Supplies, unrouted nets, router DRC, macros and slack at every corner and mode, each level alone, as the
# whole sign-off run judges them; a failure passes only where signoff/pending lists it.
routed: flow
	$(SIGNOFF) run signoff/msrx_channel.toml -j $(JOBS) --only grid,routing,macros,slack --out build/signoff/routed-channel
	$(SIGNOFF) run signoff/msrx_top.toml -j $(JOBS) --only grid,routing,macros,slack --out build/signoff/routed-top

# EARLY CONSTRAINT CHECKS ON THE PLACED DESIGNS
early: channel-place top-place
	$(SIGNOFF) run signoff/msrx_channel.toml -j $(JOBS) --early build/msrx_channel/place.def --out build/signoff/early-channel
	$(SIGNOFF) run signoff/msrx_top.toml -j $(JOBS) --early build/msrx_top/place.def --out build/signoff/early-top

clean:
	rm -rf build/*

include tools/tools.mk
include tools/top.mk

# OWN CHECKS
# Targets of the specification that sign-off does not measure. Layout checks take the routed DEF of a
# level where there is one, else the placed one. Power takes the routed levels of both revisions on one
# basis: the workload's activity from the routed netlists with their clock trees, and each level's final
# DEF with the SPEF that openroad extracted from it.
# CHECK_CHANNEL and CHECK_TOP name the levels that the checks read, revision A's by default.
CHECKS ?= build/own_checks
CHECK_CHANNEL ?= $(CHANNEL)
CHECK_TOP ?= $(TOP)
POWER := $(CHECKS)/power
POWER_CORNER ?= TT
POWER_CHANNELS ?= 0
POWER_PERIOD_PS := 709
POWER_CHANNEL_DEF ?= $(CHECK_CHANNEL)/final.def
POWER_TOP_DEF ?= $(CHECK_TOP)/final.def
POWER_CHANNEL_SPEF ?= $(CHECK_CHANNEL)/final.spef
POWER_TOP_SPEF ?= $(CHECK_TOP)/final.spef
CHANNEL_LAYOUT_DEF = $(firstword $(wildcard $(CHECK_CHANNEL)/route.def) $(CHECK_CHANNEL)/place.def)
TOP_LAYOUT_DEF = $(firstword $(wildcard $(CHECK_TOP)/final.def) $(CHECK_TOP)/place.def)
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: own-checks check-slvt check-partitions check-power-ratio

own-checks: check-slvt check-partitions check-power-ratio check-xprop check-scan-shift

check-slvt:
	CHANNEL_DEF=$(CHANNEL_LAYOUT_DEF) TOP_DEF=$(TOP_LAYOUT_DEF) $(OPENROAD_RUN) scripts/check_cells.tcl

check-partitions:
	CHECK_DEF=$(CHANNEL_LAYOUT_DEF) $(OPENROAD_RUN) scripts/check_floorplan.tcl; channel=$$?; \
	CHECK_DEF=$(TOP_LAYOUT_DEF) $(OPENROAD_RUN) flow/top/check_floorplan.tcl && test $$channel -eq 0

# The first table of a window is the top's, then one for each channel in POWER_CHANNELS.
POWER_TABLES = $(shell seq $(words $(POWER_CHANNELS)))

$(POWER)/%.tables: $(POWER)/%.saif scripts/saif_activity.py
	$(PYTHON) scripts/saif_activity.py $< --period-ps $(POWER_PERIOD_PS) --output $(POWER)/$* \
	  --scope msrx_tb/dut $(foreach channel,$(POWER_CHANNELS),--scope msrx_tb/dut/u_channel$(channel))
	touch $@

$(POWER)/msrx_channel_$(POWER_CORNER).log: $(POWER)/load.tables $(POWER)/idle.tables scripts/power_windows.tcl \
                                           $(POWER_CHANNEL_DEF) $(POWER_CHANNEL_SPEF)
	POWER_LEVEL=msrx_channel POWER_DEF=$(POWER_CHANNEL_DEF) POWER_SPEF=$(POWER_CHANNEL_SPEF) POWER_CORNER=$(POWER_CORNER) \
	POWER_LOAD="$(foreach index,$(POWER_TABLES),$(POWER)/load.$(index).tsv)" \
	POWER_IDLE="$(foreach index,$(POWER_TABLES),$(POWER)/idle.$(index).tsv)" \
	$(OPENROAD_RUN) scripts/power_windows.tcl > $@.run 2>&1 || (tail -20 $@.run; exit 1)
	mv $@.run $@

$(POWER)/msrx_top_$(POWER_CORNER).log: $(POWER)/load.tables $(POWER)/idle.tables scripts/power_windows.tcl \
                                       $(POWER_TOP_DEF) $(POWER_TOP_SPEF)
	POWER_LEVEL=msrx_top POWER_DEF=$(POWER_TOP_DEF) POWER_SPEF=$(POWER_TOP_SPEF) POWER_CORNER=$(POWER_CORNER) \
	CHANNEL_LEF=$(CHECK_CHANNEL)/final/msrx_channel.lef CHANNEL_LIB=$(CHECK_CHANNEL)/final/msrx_channel_typical.lib \
	POWER_LOAD=$(POWER)/load.0.tsv POWER_IDLE=$(POWER)/idle.0.tsv \
	$(OPENROAD_RUN) scripts/power_windows.tcl > $@.run 2>&1 || (tail -20 $@.run; exit 1)
	mv $@.run $@

check-power-ratio: $(POWER)/msrx_channel_$(POWER_CORNER).log $(POWER)/msrx_top_$(POWER_CORNER).log
	$(PYTHON) scripts/power_ratio.py --rtl $(POWER)/rtl.log --gates $(POWER)/idle.log \
	  --channel $(POWER)/msrx_channel_$(POWER_CORNER).log --top $(POWER)/msrx_top_$(POWER_CORNER).log

include tools/checks.mk

# SIGN-OFF
# Every level of both revisions from its sources to GDS, the ECOs included, and the sign-off command whole
# on each, one at a time, since a whole run of a level takes most of the memory: the channel, the
# channel's ECO, then revision A's top and revision B's top, each top after the channel that its levels
# check reads. Flat timing of both revisions follows, then the project's own checks of both revisions
# side by side. Each part runs even when one before it fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record adds each level's figures to runs/signoff.csv; --release applies the release
# bars.
SIGNOFF_FLAGS ?=
SIGNOFF_WHOLE = $(SIGNOFF) run -j $(JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-top-a signoff-top-b own-checks-both own-checks-revb
signoff: flow revb-flow
	status=0; \
	$(MAKE) revb-channel-equiv revb-top-equiv || status=1; \
	$(SIGNOFF_WHOLE) signoff/msrx_channel.toml || status=1; \
	$(SIGNOFF_WHOLE) signoff/msrx_channel_eco.toml || status=1; \
	$(MAKE) signoff-top-a || status=1; \
	$(MAKE) signoff-top-b || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) flat-timing-revb || status=1; \
	$(MAKE) -j 2 own-checks-both || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	exit $$status

signoff-top-a:
	$(SIGNOFF_WHOLE) signoff/msrx_top.toml

signoff-top-b:
	$(SIGNOFF_WHOLE) signoff/msrx_top_b.toml

own-checks-both: own-checks own-checks-revb

# Revision B's own checks read its routed levels, since its layout is an ECO with no placed stage of its
# own, and its RTL and testbench come from its sources.
own-checks-revb: revb-flow
	$(MAKE) own-checks CHECKS=build/own_checks_b CHECK_CHANNEL=$(REVB_CHANNEL) CHECK_TOP=$(REVB_TOP) \
	  DESIGN_JSON=designs/msrx_top_b.json

# REVISION B
# The next stepping's sources: revision A's with the patches in eco/ applied, in a tree of their own
# so that the targets above still build revision A. A hunk that does not apply exactly fails the target.
REVB ?= build/revb
REVB_SOURCES := rtl tb designs tests model flow

.PHONY: revb-src
revb-src:
	rm -rf $(REVB)/src
	mkdir -p $(REVB)/src
	cp -r $(REVB_SOURCES) $(REVB)/src/
	set -e; for patch in eco/*.patch; do \
	  patch -d $(REVB)/src -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$patch; \
	done

include tools/revb.mk
include tools/mutants.mk

# REVISION B IN CI
# The ECO and revision B's top to GDS, the ECO's equivalence, revision B's testbench, and the checks of
# the routed layouts as for revision A, with the ECO's frozen table.
.PHONY: revb-ci function-revb routed-revb
revb-ci: revb-flow revb-channel-equiv revb-top-equiv function-revb routed-revb

function-revb: $(REVB_CHANNEL_RTL)
	$(SIGNOFF) run signoff/msrx_top_b.toml -j $(JOBS) --only design,bench --out build/signoff/function-revb

routed-revb: revb-flow
	$(SIGNOFF) run signoff/msrx_channel_eco.toml -j $(JOBS) --only frozen,grid,routing,macros,slack --out build/signoff/routed-revb-channel
	$(SIGNOFF) run signoff/msrx_top_b.toml -j $(JOBS) --only grid,routing,macros,slack --out build/signoff/routed-revb-top
