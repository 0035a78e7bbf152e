# TOP
TOP := build/msrx_top
TOP_RTL := rtl/common/msrx_pkg.sv $(sort $(filter-out rtl/common/msrx_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv))

# The top is built on the channel's own views, which makes the channel's flow run first where they are
# missing or older than its sources. CHANNEL_ABSTRACT=1 takes the provisional abstract of the channel's
# outline instead, for work on the top alone.
CHANNEL_ABSTRACT ?= 0
ifeq ($(CHANNEL_ABSTRACT),1)
export CHANNEL_LEF := $(TOP)/abstract/msrx_channel.lef
export CHANNEL_LIB := $(TOP)/abstract/msrx_channel.lib
else
export CHANNEL_LEF := $(CHANNEL)/views/msrx_channel.lef
export CHANNEL_LIB := $(CHANNEL)/views/msrx_channel_slow.lib
endif

.PHONY: top-abstract top-synth top-floorplan top-pdn top-place top-picture top-check top-eqcheck

top-abstract: $(TOP)/abstract/msrx_channel.lef
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-picture: $(TOP)/top_place.png
top-eqcheck: $(TOP)/eqcheck/pass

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
	$(LAYOUT_RUN) flow/top/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)

$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/top/pdn.tcl flow/top/views.tcl
	$(LAYOUT_RUN) flow/top/pdn.tcl > $(TOP)/pdn.log 2>&1 || (tail -20 $(TOP)/pdn.log; exit 1)

$(TOP)/place.odb: $(TOP)/pdn.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/views.tcl flow/msrx_top.sdc \
                  tools/hooks/top_place.tcl
	POST_DETAIL_PLACE_TCL=tools/hooks/top_place.tcl \
	$(LAYOUT_RUN) flow/top/place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; exit 1)

# Pictures come from OpenROAD, which reads the DEF.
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
