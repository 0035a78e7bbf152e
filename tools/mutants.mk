# PROOFS OF SURVIVING MUTANTS
# Each case is a patch in tests/mutants that writes one mutant's change into its unit, the unit that it
# changes and the verdict expected. The changed unit is synthesized and proved against the unchanged
# unit's RTL at the unit's ports. A case expected to differ is a control: the target fails unless the
# checker finds it not equivalent, so a proof that passes everything fails the target. An undecided
# proof (exit 2) or a time-out fails either way.
MUTANT_PROOFS ?= build/mutant_proofs
MUTANT_PROOF_CASES = first_secure_bit2:msrx_egress:equivalent first_secure_bit1:msrx_egress:different
MUTANT_PROOF_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))

.PHONY: mutant-proofs
mutant-proofs:
	@status=0; \
	for case in $(MUTANT_PROOF_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; unit=$${rest%%:*}; expect=$${rest#*:}; \
	  folder=$(MUTANT_PROOFS)/$$name; \
	  file=$$(sed -n 's|^+++ b/||p' tests/mutants/$$name.patch); \
	  rm -rf $$folder; mkdir -p $$folder/in $$folder/src; cp -r rtl $$folder/src/; \
	  patch -d $$folder/src -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
	    -i $(CURDIR)/tests/mutants/$$name.patch || { echo "MUTANT PROOF $$name: the patch does not apply"; status=1; continue; }; \
	  $(SYNTHESIS) --top $$unit $(foreach lib,$(MUTANT_PROOF_LIBS),--lib $(lib)) --same-polarity \
	    --stages $$folder/in/stages -o $$folder/in/net.v rtl/common/msrx_pkg.sv $$folder/src/$$file \
	    > $$folder/synth.log 2>&1 || { echo "MUTANT PROOF $$name: synthesis failed"; status=1; continue; }; \
	  $(SYNTHESIS) ref --top $$unit $(foreach lib,$(MUTANT_PROOF_LIBS),--lib $(lib)) -o $$folder/in/ref.v \
	    --findings $$folder/in/ref.findings rtl/common/msrx_pkg.sv $$file \
	    > $$folder/ref.log 2>&1 || { echo "MUTANT PROOF $$name: reference failed"; status=1; continue; }; \
	  { echo "input_paths:"; \
	    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "verilog_design1_top: '$$unit'"; \
	    echo "verilog_design2_top: '$$unit'"; \
	    echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(MUTANT_PROOF_LIBS),'$(lib)'))]"; \
	    echo "mode: replace"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: ['clk']"; \
	    echo "hints: ['in/stages']"; \
	    echo "budget_wall_s: 600"; \
	    echo "threads: $(NUM_CORES)"; \
	    echo "report_json: report.json"; \
	  } > $$folder/job.yaml; \
	  (cd $$folder && cd "$$(pwd -P)" && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1); code=$$?; \
	  verdict=$$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' $$folder/eqcheck.log | tail -1); \
	  if [ $$expect = equivalent ] && [ $$code = 0 ] && [ "$$verdict" = EQUIVALENT ]; then result=pass; \
	  elif [ $$expect = different ] && [ $$code = 1 ] && [ "$$verdict" = NOT-EQUIVALENT ]; then result=pass; \
	  else result=FAIL; status=1; fi; \
	  echo "MUTANT PROOF $$name ($$unit): expected $$expect, checker exit $$code $$verdict: $$result"; \
	done; \
	exit $$status
