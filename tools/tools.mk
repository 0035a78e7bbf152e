SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck
SIMULATOR ?= poppy
SIGNOFF ?= signoff

export NUM_CORES ?= 4
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SDC_READ_DIR ?= /opt/signoff
export ASAP7_USE_VT ?= LVT RVT SLVT
export SYNTH_EFFORT ?= medium
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG*
export CLOCK_GATE_CELL ?= ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_BITS ?= 16

LAYOUT_RUN = $(LAYOUT) -exit -no_init

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) $(SIMULATOR); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
comma := ,

# CHANNEL
CHANNEL ?= build/msrx_channel
CHANNEL_RTL := rtl/common/msrx_pkg.sv $(sort $(filter-out rtl/common/msrx_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/channel/*.sv))
CHANNEL_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

.PHONY: channel-synth channel-floorplan channel-pdn channel-place channel-check channel-early channel-views channel-equiv channel-equiv-place channel-picture
.PHONY: channel-cts channel-route channel-final-views channel-gds channel-route-picture channel-equiv-route

channel-synth: $(CHANNEL)/synth.v
channel-floorplan: $(CHANNEL)/floorplan.odb
channel-pdn: $(CHANNEL)/pdn.odb
channel-place: $(CHANNEL)/place.odb
channel-views: $(CHANNEL)/views/msrx_channel.lef
channel-equiv: $(CHANNEL)/eqcheck/pass
channel-equiv-place: $(CHANNEL)/eqcheck_place/pass
channel-picture: $(CHANNEL)/place.png
channel-cts: $(CHANNEL)/cts.odb
channel-route: $(CHANNEL)/route.odb
channel-final-views: $(CHANNEL)/final/msrx_channel.lef
channel-gds: $(CHANNEL)/final.gds
channel-route-picture: $(CHANNEL)/route.png
channel-equiv-route: $(CHANNEL)/eqcheck_route/pass

$(CHANNEL)/synth.v: tools/synth.tcl flow/msrx_channel.sdc $(CHANNEL_RTL)
	mkdir -p $(CHANNEL)
	DESIGN_NAME=msrx_channel RESULTS_DIR=$(CHANNEL) SDC_FILE=flow/msrx_channel.sdc \
	VERILOG_FILES="$(CHANNEL_RTL)" ADDITIONAL_LIBS="$(CHANNEL_MACRO_LIBS)" \
	$(SYNTHESIS) tools/synth.tcl > $(CHANNEL)/synth.log 2>&1 || (tail -20 $(CHANNEL)/synth.log; exit 1)
	grep -h 'FLOW-040' $(CHANNEL)/synth.log

$(CHANNEL)/floorplan.odb: $(CHANNEL)/synth.v flow/channel/floorplan.tcl flow/common/libraries.tcl \
                          flow/common/scan_swap.tcl flow/common/taps.tcl flow/msrx_channel.sdc
	RESULTS_DIR=$(CHANNEL) $(LAYOUT_RUN) flow/channel/floorplan.tcl > $(CHANNEL)/floorplan.log 2>&1 || (tail -20 $(CHANNEL)/floorplan.log; exit 1)

$(CHANNEL)/pdn.odb: $(CHANNEL)/floorplan.odb flow/channel/pdn.tcl
	RESULTS_DIR=$(CHANNEL) $(LAYOUT_RUN) flow/channel/pdn.tcl > $(CHANNEL)/pdn.log 2>&1 || (tail -20 $(CHANNEL)/pdn.log; exit 1)

$(CHANNEL)/place.odb: $(CHANNEL)/pdn.odb flow/channel/place.tcl flow/common/scan_stitch.tcl tools/hooks/place.tcl
	RESULTS_DIR=$(CHANNEL) POST_DETAIL_PLACE_TCL=tools/hooks/place.tcl \
	$(LAYOUT_RUN) flow/channel/place.tcl > $(CHANNEL)/place.log 2>&1 || (tail -20 $(CHANNEL)/place.log; exit 1)

# The tree is built and repaired at the slow corner, and hold is repaired again in a session of the fast
# corner, which writes the stage's database anew.
$(CHANNEL)/cts.odb: $(CHANNEL)/place.odb flow/channel/cts.tcl flow/channel/hold.tcl flow/msrx_channel.sdc
	RESULTS_DIR=$(CHANNEL) $(LAYOUT_RUN) flow/channel/cts.tcl > $(CHANNEL)/cts.log 2>&1 || (tail -20 $(CHANNEL)/cts.log; exit 1)
	RESULTS_DIR=$(CHANNEL) $(LAYOUT_RUN) flow/channel/hold.tcl > $(CHANNEL)/hold.log 2>&1 || (tail -20 $(CHANNEL)/hold.log; rm -f $@; exit 1)

$(CHANNEL)/route.odb: $(CHANNEL)/cts.odb flow/channel/route.tcl flow/msrx_channel.sdc
	RESULTS_DIR=$(CHANNEL) $(LAYOUT_RUN) flow/channel/route.tcl > $(CHANNEL)/route.log 2>&1 || (tail -20 $(CHANNEL)/route.log; exit 1)

channel-check: $(CHANNEL)/place.odb
	openroad -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

channel-early: $(CHANNEL)/place.odb
	$(SIGNOFF) run signoff/msrx_channel.toml --early $(CHANNEL)/place.def

# The checker refuses paths through links, so it runs in the real folder of the build.
CHANNEL_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(CHANNEL_MACRO_LIBS)

# The hints name the keys that the job needs, such as the reading of clock gates as enables.
$(CHANNEL)/eqcheck/pass: $(CHANNEL)/synth.v
	cd $(CHANNEL)/eqcheck && cd "$$(pwd -P)" && rm -f pass && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'msrx_channel'"; \
	  echo "verilog_design2_top: 'msrx_channel'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CHANNEL_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/hints']"; \
	  sed -n 's/^# the job needs //p' in/hints/hints.lec; \
	  echo "budget_wall_s: 3000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 && touch pass || (tail -20 eqcheck.log; exit 1)

# The placed netlist is proved against the synthesized one, register by register, which the RTL proof
# above then carries to the RTL. scan_en and scan_mode are held at 0, since the scan swap moves the clock
# gates' test pins from a tie cell onto scan_mode, and the scan outputs are cut from both sides. The
# channel has one clock and no asynchronous control, so the checker's guard against pulses is off: it
# took the held scan multiplexer in front of a flop for a pulse that the synthesized netlist lacks.
STRIP_SCAN_OUT = python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
  text = re.sub(r'\bscan_out,\s*', '', text, count=1); text = re.sub(r'\n\s*output \[\d+:0\] scan_out;', '', text); \
  open(sys.argv[2], 'w').write(re.sub(r'\(scan_out\[\d+\]\)', '()', text))"

$(CHANNEL)/eqcheck_place/pass: $(CHANNEL)/place.odb
	mkdir -p $(CHANNEL)/eqcheck_place/in
	$(STRIP_SCAN_OUT) $(CHANNEL)/synth.v $(CHANNEL)/eqcheck_place/in/synth.v
	$(STRIP_SCAN_OUT) $(CHANNEL)/place.v $(CHANNEL)/eqcheck_place/in/place.v
	cd $(CHANNEL)/eqcheck_place && cd "$$(pwd -P)" && rm -f pass && { \
	  echo "input_paths: ['in/synth.v', 'in/place.v']"; \
	  echo "verilog_design1_top: 'msrx_channel'"; \
	  echo "verilog_design2_top: 'msrx_channel'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CHANNEL_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 3000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 && touch pass || (tail -20 eqcheck.log; exit 1)

# The routed netlist against the synthesized one, as for the placed netlist above. Tree, hold and fill
# cells carry no state, so the registers still pair one to one.
$(CHANNEL)/eqcheck_route/pass: $(CHANNEL)/route.odb
	mkdir -p $(CHANNEL)/eqcheck_route/in
	$(STRIP_SCAN_OUT) $(CHANNEL)/synth.v $(CHANNEL)/eqcheck_route/in/synth.v
	$(STRIP_SCAN_OUT) $(CHANNEL)/route.v $(CHANNEL)/eqcheck_route/in/route.v
	cd $(CHANNEL)/eqcheck_route && cd "$$(pwd -P)" && rm -f pass && { \
	  echo "input_paths: ['in/synth.v', 'in/route.v']"; \
	  echo "verilog_design1_top: 'msrx_channel'"; \
	  echo "verilog_design2_top: 'msrx_channel'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(CHANNEL_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 3000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 && touch pass || (tail -20 eqcheck.log; exit 1)

# One session a corner, so that no view takes another corner's delays.
CHANNEL_VIEW_FILES := $(addprefix $(CHANNEL)/views/msrx_channel,.lef _slow.lib _typical.lib _fast.lib)

$(CHANNEL_VIEW_FILES) &: $(CHANNEL)/place.odb flow/channel/views.tcl flow/msrx_channel.sdc
	for corner in SS TT FF; do \
	  RESULTS_DIR=$(CHANNEL) CORNER=$$corner $(LAYOUT_RUN) flow/channel/views.tcl > $(CHANNEL)/views_$$corner.log 2>&1 || { tail -20 $(CHANNEL)/views_$$corner.log; exit 1; }; \
	done

# The routed hand-off: views, parasitics and timing one corner a session, as above, and the DEF for the GDS.
CHANNEL_FINAL_FILES := $(CHANNEL)/final.def $(addprefix $(CHANNEL)/final/msrx_channel,.lef .v .sdc _shift.sdc \
                       $(foreach role,slow typical fast,_$(role).lib _$(role).spef))

$(CHANNEL_FINAL_FILES) &: $(CHANNEL)/route.odb flow/channel/finish.tcl flow/common/extract.tcl flow/msrx_channel.sdc
	for corner in SS TT FF; do \
	  RESULTS_DIR=$(CHANNEL) CORNER=$$corner $(LAYOUT_RUN) flow/channel/finish.tcl > $(CHANNEL)/finish_$$corner.log 2>&1 || { tail -20 $(CHANNEL)/finish_$$corner.log; exit 1; }; \
	done
	RESULTS_DIR=$(CHANNEL) CORNER=SS SIGNOFF_MODE=shift $(LAYOUT_RUN) flow/channel/finish.tcl > $(CHANNEL)/finish_shift.log 2>&1 || (tail -20 $(CHANNEL)/finish_shift.log; exit 1)

# KLayout merges the kit's cell layouts into the routed DEF.
$(CHANNEL)/final.gds: $(CHANNEL)/final.def flow/channel/gds.py
	RESULTS_DIR=$(CHANNEL) klayout -zz -r flow/channel/gds.py > $(CHANNEL)/gds.log 2>&1 || (tail -20 $(CHANNEL)/gds.log; exit 1)

# Pictures come from OpenROAD, which reads the DEF.
$(CHANNEL)/place.png: $(CHANNEL)/place.odb flow/channel/picture.tcl
	RESULTS_DIR=$(CHANNEL) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/channel/picture.tcl \
	> $(CHANNEL)/picture.log 2>&1 || (tail -20 $(CHANNEL)/picture.log; exit 1)

$(CHANNEL)/route.png: $(CHANNEL)/route.odb flow/channel/picture.tcl
	RESULTS_DIR=$(CHANNEL) STAGE=route QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/channel/picture.tcl \
	> $(CHANNEL)/route_picture.log 2>&1 || (tail -20 $(CHANNEL)/route_picture.log; exit 1)
