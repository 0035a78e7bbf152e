# TOP
TOP := build/msrx_top
TOP_RTL := rtl/common/msrx_pkg.sv $(sort $(filter-out rtl/common/msrx_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv))

# The top is built on the channel's routed hand-off views, which makes the channel's flow run to routing
# first where they are missing or older than its sources. CHANNEL_ABSTRACT=1 takes the provisional abstract of the channel's
# outline instead, for work on the top alone.
CHANNEL_ABSTRACT ?= 0
ifeq ($(CHANNEL_ABSTRACT),1)
export CHANNEL_LEF := $(TOP)/abstract/msrx_channel.lef
export CHANNEL_LIB := $(TOP)/abstract/msrx_channel.lib
else
export CHANNEL_LEF := $(CHANNEL)/final/msrx_channel.lef
export CHANNEL_LIB := $(CHANNEL)/final/msrx_channel_slow.lib
export CHANNEL_LIB_FAST := $(CHANNEL)/final/msrx_channel_fast.lib
endif

# The channel's layout, merged into the top's GDS once the channel is routed. Until then the channel
# stands in the GDS as its abstract.
CHANNEL_GDS ?= $(CHANNEL)/final.gds

.PHONY: top-abstract top-synth top-floorplan top-pdn top-place top-picture top-check top-equiv \
        top-cts top-route top-eco top-gds top-views top-route-picture top-equiv-route

top-abstract: $(TOP)/abstract/msrx_channel.lef
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/top_place.png
top-equiv: $(TOP)/eqcheck/pass
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-gds: $(TOP)/final.gds
top-views: $(TOP)/final/msrx_top.lef
top-route-picture: $(TOP)/top_route.png

$(TOP)/abstract/msrx_channel.lef $(TOP)/abstract/msrx_channel.lib &: flow/top/channel_abstract.tcl \
        rtl/channel/msrx_channel.sv rtl/common/msrx_pkg.sv $(wildcard build/msrx_channel/floorplan.def)
	tclsh flow/top/channel_abstract.tcl $(TOP)/abstract build/msrx_channel/floorplan.def

$(TOP)/synth.v: tools/synth.tcl flow/msrx_top.sdc $(TOP_RTL) $(CHANNEL_LIB)
	mkdir -p $(TOP)
	DESIGN_NAME=msrx_top RESULTS_DIR=$(TOP) SDC_FILE=flow/msrx_top.sdc \
	VERILOG_FILES="$(TOP_RTL)" ADDITIONAL_LIBS="$(CHANNEL_LIB)" \
	$(SYNTHESIS) tools/synth.tcl > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)
	grep -h 'FLOW-040' $(TOP)/synth.log

$(TOP)/floorplan.odb: $(TOP)/synth.v $(CHANNEL_LEF) flow/top/floorplan.tcl flow/top/views.tcl \
                      flow/common/libraries.tcl flow/common/scan_swap.tcl flow/msrx_top.sdc
	RESULTS_DIR=$(TOP) $(LAYOUT_RUN) flow/top/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)

$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/top/pdn.tcl flow/top/views.tcl
	RESULTS_DIR=$(TOP) $(LAYOUT_RUN) flow/top/pdn.tcl > $(TOP)/pdn.log 2>&1 || (tail -20 $(TOP)/pdn.log; exit 1)

$(TOP)/place.odb: $(TOP)/pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/views.tcl flow/msrx_top.sdc \
                  tools/hooks/top_place.tcl
	RESULTS_DIR=$(TOP) POST_DETAIL_PLACE_TCL=tools/hooks/top_place.tcl \
	$(LAYOUT_RUN) flow/top/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; exit 1)

$(TOP)/cts.odb: $(TOP)/place.odb flow/top/cts.tcl flow/top/corners.tcl flow/msrx_top.sdc $(CHANNEL_LIB)
	RESULTS_DIR=$(TOP) $(LAYOUT_RUN) flow/top/cts.tcl > $(TOP)/cts.log 2>&1 || (tail -20 $(TOP)/cts.log; exit 1)

$(TOP)/route.odb: $(TOP)/cts.odb flow/top/route.tcl flow/top/corners.tcl flow/top/hold_pads.tcl flow/common/extract.tcl \
                  flow/msrx_top.sdc
	RESULTS_DIR=$(TOP) $(LAYOUT_RUN) flow/top/route.tcl > $(TOP)/route.log 2>&1 || (tail -20 $(TOP)/route.log; exit 1)

# The last timing repair, on the routed database with its extracted parasitics.
$(TOP)/eco.odb: $(TOP)/route.odb flow/top/eco.tcl flow/top/corners.tcl flow/top/hold_pads.tcl flow/common/extract.tcl \
                flow/msrx_top.sdc
	RESULTS_DIR=$(TOP) $(LAYOUT_RUN) flow/top/eco.tcl > $(TOP)/eco.log 2>&1 || (tail -20 $(TOP)/eco.log; exit 1)

# KLayout merges the cells' and the channel's layouts into the routed top. Sign-off reads final.def.
$(TOP)/final.gds: $(TOP)/eco.odb flow/top/gds.py $(CHANNEL_GDS)
	cp $(TOP)/eco.def $(TOP)/final.def
	cp $(TOP)/eco.v $(TOP)/final.v
	cp $(TOP)/eco.spef $(TOP)/final.spef
	klayout -zz -r flow/top/gds.py -rd def=$(TOP)/final.def -rd out=$(TOP)/final.gds \
	  -rd channel_gds=$(CHANNEL_GDS) > $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

# The top's hand-off views, one corner a session as for the channel, and the constraints of each mode as read.
TOP_FINAL_FILES := $(addprefix $(TOP)/final/msrx_top,.lef .v .spef _func.sdc _shift.sdc _slow.lib _typical.lib _fast.lib)

$(TOP_FINAL_FILES) &: $(TOP)/final.gds flow/top/finish.tcl flow/msrx_top.sdc
	for corner in SS TT FF; do \
	  RESULTS_DIR=$(TOP) CORNER=$$corner $(LAYOUT_RUN) flow/top/finish.tcl > $(TOP)/finish_$$corner.log 2>&1 || { tail -20 $(TOP)/finish_$$corner.log; exit 1; }; \
	done
	RESULTS_DIR=$(TOP) CORNER=SS SIGNOFF_MODE=shift $(LAYOUT_RUN) flow/top/finish.tcl > $(TOP)/finish_shift.log 2>&1 || (tail -20 $(TOP)/finish_shift.log; exit 1)
	cp $(TOP)/final.spef $(TOP)/final/msrx_top.spef

# Pictures come from OpenROAD, which reads the DEF.
$(TOP)/top_route.png: $(TOP)/final.gds flow/top/picture_route.tcl
	RESULTS_DIR=$(TOP) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  flow/top/picture_route.tcl > $(TOP)/picture_route.log 2>&1 || (tail -20 $(TOP)/picture_route.log; exit 1)

$(TOP)/top_place.png: $(TOP)/place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/top/picture.tcl \
	> $(TOP)/picture.log 2>&1 || (tail -20 $(TOP)/picture.log; exit 1)

top-check: $(TOP)/place.odb flow/top/check_floorplan.tcl
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/top/check_floorplan.tcl

# The synthesized top against its RTL, with the channels compared at their pins through their timing
# view. With two clocks and the reset synchronizers the checker's guard against pulses is off, so
# crossings and glitches are left to sign-off.
$(TOP)/eqcheck/pass: $(TOP)/synth.v
	cd $(TOP)/eqcheck && cd "$$(pwd -P)" && rm -f pass && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'msrx_top'"; \
	  echo "verilog_design2_top: 'msrx_top'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CHANNEL_LIBS) $(abspath $(CHANNEL_LIB)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/hints']"; \
	  sed -n 's/^# the job needs //p' in/hints/hints.lec; \
	  echo "budget_wall_s: 3000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 && touch pass || (tail -20 eqcheck.log; exit 1)

# The routed top against its synthesized netlist, register by register, with the channels compared at
# their pins. Scan is held off, and the outputs of the top's own chains, which follow the channels'
# chains, are cut from both sides.
top-equiv-route: $(TOP)/eqcheck_route/pass

TOP_SCAN_FIRST = $(shell echo $$((6 * $$(sed -n 's/.*CHANNEL_SCAN_CHAINS *= *\([0-9]*\).*/\1/p' rtl/common/msrx_pkg.sv))))

$(TOP)/eqcheck_route/pass: $(TOP)/final.gds scripts/cut_scan_outputs.py
	mkdir -p $(TOP)/eqcheck_route/in
	$(PYTHON) scripts/cut_scan_outputs.py $(TOP)/synth.v $(TOP)/eqcheck_route/in/synth.v --first $(TOP_SCAN_FIRST)
	$(PYTHON) scripts/cut_scan_outputs.py $(TOP)/final.v $(TOP)/eqcheck_route/in/route.v --first $(TOP_SCAN_FIRST)
	cd $(TOP)/eqcheck_route && cd "$$(pwd -P)" && rm -f pass && { \
	  echo "input_paths: ['in/synth.v', 'in/route.v']"; \
	  echo "verilog_design1_top: 'msrx_top'"; \
	  echo "verilog_design2_top: 'msrx_top'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CHANNEL_LIBS) $(abspath $(CHANNEL_LIB)),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 3000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 && touch pass || (tail -20 eqcheck.log; exit 1)

# FLAT TIMING
# Both levels' routed netlists and parasitics, one session for each corner and mode. The port budgets
# count from the registers that the top's sign-off picked, so that run, on the same layout, comes first.
# FLAT_TOP, FLAT_CHANNEL and FLAT_SIGNOFF name the levels and that run, revision A's by default.
FLAT_TOP ?= $(TOP)
FLAT_CHANNEL ?= $(CHANNEL)
FLAT_SIGNOFF ?= build/signoff/msrx_top
FLAT ?= $(FLAT_TOP)/flat_timing
FLAT_RUNS := $(foreach corner,SS FF,$(foreach mode,func shift,$(FLAT)/$(corner)_$(mode).rpt))

.PHONY: flat-timing
flat-timing: $(FLAT_RUNS)

$(FLAT)/%.rpt: $(FLAT_TOP)/final.gds $(FLAT_CHANNEL)/final/msrx_channel.lef scripts/flat_timing.tcl flow/msrx_top.sdc \
               $(wildcard $(FLAT_SIGNOFF)/report.json)
	mkdir -p $(FLAT)
	corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	role=$$(test $$corner = SS && echo slow || echo fast); \
	CORNER=$$corner SIGNOFF_MODE=$$mode REPORT=$(FLAT)/$*.txt \
	TOP_NETLIST=$(FLAT_TOP)/final.v TOP_DEF=$(FLAT_TOP)/final.def TOP_SPEF=$(FLAT_TOP)/final.spef \
	CHANNEL_NETLIST=$(FLAT_CHANNEL)/final/msrx_channel.v CHANNEL_SPEF=$(FLAT_CHANNEL)/final/msrx_channel_$$role.spef \
	SIGNOFF_DIR=$(FLAT_SIGNOFF) \
	$(LAYOUT_RUN) scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1 || (tail -20 $(FLAT)/$*.log; exit 1)
	cp $(FLAT)/$*.txt $@
