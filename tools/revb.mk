# REVISION B CHANNEL
# Synthesis of the patched RTL gives the reference for equivalence. The layout is not built again: the
# functional ECO is applied to revision A's routed database, and the hand-off views and GDS are written
# from its result by revision A's scripts.
REVB_CHANNEL := $(REVB)/msrx_channel
REVB_CHANNEL_RTL := $(addprefix $(REVB)/src/,$(CHANNEL_RTL))
REVB_TOP := $(REVB)/msrx_top
REVB_TOP_RTL := $(addprefix $(REVB)/src/,$(TOP_RTL))

.PHONY: revb-channel-synth revb-channel-eco revb-channel-gds revb-channel-equiv revb-top-gds revb-top-views revb-flow

revb-channel-synth: $(REVB_CHANNEL)/synth.v
revb-channel-eco: $(REVB_CHANNEL)/route.odb
revb-channel-gds: $(REVB_CHANNEL)/final.gds
revb-channel-equiv: $(REVB_CHANNEL)/eqcheck_eco/pass
revb-flow: revb-channel-gds revb-top-gds revb-top-views

$(sort $(REVB_CHANNEL_RTL) $(REVB_TOP_RTL)) &: $(CHANNEL_RTL) $(TOP_RTL) $(wildcard eco/*.patch)
	$(MAKE) revb-src

$(REVB_CHANNEL)/synth.v: tools/synth.tcl flow/msrx_channel.sdc $(REVB_CHANNEL_RTL)
	mkdir -p $(REVB_CHANNEL)
	DESIGN_NAME=msrx_channel RESULTS_DIR=$(REVB_CHANNEL) SDC_FILE=flow/msrx_channel.sdc \
	VERILOG_FILES="$(REVB_CHANNEL_RTL)" ADDITIONAL_LIBS="$(CHANNEL_MACRO_LIBS)" \
	$(SYNTHESIS) tools/synth.tcl > $(REVB_CHANNEL)/synth.log 2>&1 || (tail -20 $(REVB_CHANNEL)/synth.log; exit 1)
	grep -h 'FLOW-040' $(REVB_CHANNEL)/synth.log

# Revision A's routed database is an order-only prerequisite: it is built where it is missing, but a
# newer one does not make the ECO run again. The ECO line of the log counts the cells added, removed, moved and resized
# and the nets rerouted.
$(REVB_CHANNEL)/route.odb: flow/channel/eco_b.tcl flow/msrx_channel.sdc | $(CHANNEL)/route.odb
	test -f $(CHANNEL)/route.odb || { echo "revision A's $(CHANNEL)/route.odb is missing"; exit 1; }
	mkdir -p $(REVB_CHANNEL)
	RESULTS_DIR=$(REVB_CHANNEL) ECO_START=$(CHANNEL)/route.odb \
	$(LAYOUT_RUN) flow/channel/eco_b.tcl > $(REVB_CHANNEL)/eco.log 2>&1 || (tail -20 $(REVB_CHANNEL)/eco.log; exit 1)
	grep -h '^ECO cells\|^ROUTE' $(REVB_CHANNEL)/eco.log

REVB_CHANNEL_FINAL_FILES := $(REVB_CHANNEL)/final.def $(addprefix $(REVB_CHANNEL)/final/msrx_channel,.lef .v .sdc \
                            $(foreach role,slow typical fast,_$(role).lib _$(role).spef))

$(REVB_CHANNEL_FINAL_FILES) &: $(REVB_CHANNEL)/route.odb flow/channel/finish.tcl flow/common/extract.tcl flow/msrx_channel.sdc
	for corner in SS TT FF; do \
	  RESULTS_DIR=$(REVB_CHANNEL) CORNER=$$corner $(LAYOUT_RUN) flow/channel/finish.tcl > $(REVB_CHANNEL)/finish_$$corner.log 2>&1 || { tail -20 $(REVB_CHANNEL)/finish_$$corner.log; exit 1; }; \
	done

$(REVB_CHANNEL)/final.gds: $(REVB_CHANNEL)/final.def flow/channel/gds.py
	RESULTS_DIR=$(REVB_CHANNEL) klayout -zz -r flow/channel/gds.py > $(REVB_CHANNEL)/gds.log 2>&1 || (tail -20 $(REVB_CHANNEL)/gds.log; exit 1)

# The ECO's netlist against the synthesized revision B, register by register, as for revision A's routed
# netlist: scan held off and the scan outputs cut from both sides.
$(REVB_CHANNEL)/eqcheck_eco/pass: $(REVB_CHANNEL)/route.odb $(REVB_CHANNEL)/synth.v
	mkdir -p $(REVB_CHANNEL)/eqcheck_eco/in
	$(STRIP_SCAN_OUT) $(REVB_CHANNEL)/synth.v $(REVB_CHANNEL)/eqcheck_eco/in/synth.v
	$(STRIP_SCAN_OUT) $(REVB_CHANNEL)/route.v $(REVB_CHANNEL)/eqcheck_eco/in/route.v
	cd $(REVB_CHANNEL)/eqcheck_eco && cd "$$(pwd -P)" && rm -f pass && { \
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

# REVISION B TOP
# An ECO on revision A's routed top: its database takes revision B's channel views in place of revision
# A's, with no new synthesis, placement or clock tree. The database holds the channel's abstract as
# revision A's LEF gave it, so the two revisions' LEFs must be the same, and the target fails with their
# difference if they are not. The routes are extracted again with revision B's abstract, and the top's ECO
# stage times them on revision B's views and repairs what those views break. Revision A's files are
# order-only prerequisites, as for the channel's ECO.
REVB_CHANNEL_VIEWS = CHANNEL_LEF=$(REVB_CHANNEL)/final/msrx_channel.lef CHANNEL_LIB=$(REVB_CHANNEL)/final/msrx_channel_slow.lib \
                     CHANNEL_LIB_FAST=$(REVB_CHANNEL)/final/msrx_channel_fast.lib
REVB_TOP_RUN = RESULTS_DIR=$(REVB_TOP) $(REVB_CHANNEL_VIEWS) $(LAYOUT_RUN)

.PHONY: revb-top-equiv
revb-top-gds: $(REVB_TOP)/final.gds
revb-top-equiv: $(REVB_TOP)/eqcheck/pass $(REVB_TOP)/eqcheck_route/pass

$(REVB_TOP)/channel_lef.diff: $(REVB_CHANNEL)/final/msrx_channel.lef | $(CHANNEL)/final/msrx_channel.lef
	test -f $(CHANNEL)/final/msrx_channel.lef || { echo "revision A's $(CHANNEL)/final/msrx_channel.lef is missing"; exit 1; }
	mkdir -p $(REVB_TOP)
	diff $(CHANNEL)/final/msrx_channel.lef $< > $@.run || { echo "the channel's LEF differs between revisions:"; head -40 $@.run; exit 1; }
	mv $@.run $@

$(REVB_TOP)/route.odb: $(REVB_TOP)/channel_lef.diff flow/common/extract.tcl | $(TOP)/final.gds
	test -f $(TOP)/eco.odb -a -f $(TOP)/final.def || { echo "revision A's routed top in $(TOP) is missing"; exit 1; }
	cp $(TOP)/final.def $(REVB_TOP)/route.def
	EXTRACT_DEF=$(REVB_TOP)/route.def EXTRACT_SPEF=$(REVB_TOP)/route.spef EXTRACT_LEFS=$(REVB_CHANNEL)/final/msrx_channel.lef \
	  $(OPENROAD_RUN) flow/common/extract.tcl > $(REVB_TOP)/extract.log 2>&1 || (tail -20 $(REVB_TOP)/extract.log; exit 1)
	cp $(TOP)/scan_chains.txt $(REVB_TOP)/scan_chains.txt
	cp $(TOP)/eco.odb $@

$(REVB_TOP)/eco.odb: $(REVB_TOP)/route.odb flow/top/eco.tcl flow/top/corners.tcl flow/top/hold_pads.tcl \
                     flow/common/extract.tcl flow/msrx_top.sdc
	$(REVB_TOP_RUN) flow/top/eco.tcl > $(REVB_TOP)/eco.log 2>&1 || (tail -20 $(REVB_TOP)/eco.log; exit 1)
	grep -h '^ECO\|^cells_\|^drc_\|^unrouted_' $(REVB_TOP)/eco.log

$(REVB_TOP)/final.gds: $(REVB_TOP)/eco.odb flow/top/gds.py $(REVB_CHANNEL)/final.gds
	cp $(REVB_TOP)/eco.def $(REVB_TOP)/final.def
	cp $(REVB_TOP)/eco.v $(REVB_TOP)/final.v
	cp $(REVB_TOP)/eco.spef $(REVB_TOP)/final.spef
	$(REVB_CHANNEL_VIEWS) klayout -zz -r flow/top/gds.py -rd def=$(REVB_TOP)/final.def -rd out=$(REVB_TOP)/final.gds \
	  -rd channel_gds=$(REVB_CHANNEL)/final.gds > $(REVB_TOP)/gds.log 2>&1 || (tail -20 $(REVB_TOP)/gds.log; exit 1)

# Revision B's top RTL against revision A's synthesized top, with the hints of that synthesis, and then
# revision B's routed top against the same netlist, register by register, as for revision A. Together they
# carry the routed top to revision B's RTL. The channels are compared at their pins in both.
REVB_TOP_LIBS = $(CHANNEL_LIBS) $(abspath $(REVB_CHANNEL)/final/msrx_channel_slow.lib)

$(REVB_TOP)/eqcheck/pass: $(REVB_TOP_RTL) $(REVB_CHANNEL)/final/msrx_channel_slow.lib | $(TOP)/synth.v
	test -f $(TOP)/synth.v -a -d $(TOP)/eqcheck/in/hints || { echo "revision A's synthesized top in $(TOP) is missing"; exit 1; }
	rm -rf $(REVB_TOP)/eqcheck
	mkdir -p $(REVB_TOP)/eqcheck/in
	cp -r $(TOP)/eqcheck/in/hints $(REVB_TOP)/eqcheck/in/hints
	cp $(TOP)/synth.v $(REVB_TOP)/eqcheck/in/synth.v
	$(SYNTHESIS) ref --top msrx_top $(foreach lib,$(REVB_TOP_LIBS),--lib $(lib)) -o $(REVB_TOP)/eqcheck/in/ref.v \
	  --findings $(REVB_TOP)/eqcheck/in/ref.findings $(REVB_TOP_RTL) > $(REVB_TOP)/eqcheck/ref.log 2>&1 \
	  || (tail -20 $(REVB_TOP)/eqcheck/ref.log; exit 1)
	cd $(REVB_TOP)/eqcheck && cd "$$(pwd -P)" && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'msrx_top'"; \
	  echo "verilog_design2_top: 'msrx_top'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(REVB_TOP_LIBS),'$(lib)'))]"; \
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

$(REVB_TOP)/eqcheck_route/pass: $(REVB_TOP)/final.gds scripts/cut_scan_outputs.py | $(TOP)/synth.v
	test -f $(TOP)/synth.v || { echo "revision A's synthesized top in $(TOP) is missing"; exit 1; }
	rm -rf $(REVB_TOP)/eqcheck_route
	mkdir -p $(REVB_TOP)/eqcheck_route/in
	$(PYTHON) scripts/cut_scan_outputs.py $(TOP)/synth.v $(REVB_TOP)/eqcheck_route/in/synth.v --first $(TOP_SCAN_FIRST)
	$(PYTHON) scripts/cut_scan_outputs.py $(REVB_TOP)/final.v $(REVB_TOP)/eqcheck_route/in/route.v --first $(TOP_SCAN_FIRST)
	cd $(REVB_TOP)/eqcheck_route && cd "$$(pwd -P)" && { \
	  echo "input_paths: ['in/synth.v', 'in/route.v']"; \
	  echo "verilog_design1_top: 'msrx_top'"; \
	  echo "verilog_design2_top: 'msrx_top'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(REVB_TOP_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "mode: strict"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 3000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 && touch pass || (tail -20 eqcheck.log; exit 1)

# The top's hand-off views of revision B, one corner a session, as for revision A.
REVB_TOP_FINAL_FILES := $(addprefix $(REVB_TOP)/final/msrx_top,.lef .v .spef _func.sdc _shift.sdc _slow.lib _typical.lib _fast.lib)

revb-top-views: $(REVB_TOP)/final/msrx_top.lef

$(REVB_TOP_FINAL_FILES) &: $(REVB_TOP)/final.gds flow/top/finish.tcl flow/msrx_top.sdc
	for corner in SS TT FF; do \
	  CORNER=$$corner $(REVB_TOP_RUN) flow/top/finish.tcl > $(REVB_TOP)/finish_$$corner.log 2>&1 || { tail -20 $(REVB_TOP)/finish_$$corner.log; exit 1; }; \
	done
	CORNER=SS SIGNOFF_MODE=shift $(REVB_TOP_RUN) flow/top/finish.tcl > $(REVB_TOP)/finish_shift.log 2>&1 || (tail -20 $(REVB_TOP)/finish_shift.log; exit 1)
	cp $(REVB_TOP)/final.spef $(REVB_TOP)/final/msrx_top.spef

# Flat timing across revision B's levels, as for revision A.
.PHONY: flat-timing-revb
flat-timing-revb: revb-flow
	$(MAKE) flat-timing FLAT_TOP=$(REVB_TOP) FLAT_CHANNEL=$(REVB_CHANNEL) FLAT_SIGNOFF=build/signoff/msrx_top_b
