# ============================================================================
# formal.mk : proofs with SBY
# ============================================================================

FORMAL_DIR    := build/formal
FORMAL_PROOFS := ref_done reset_sync

.PHONY: formal formal-mutated

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# A proof passes only with its PASS file, so an error or a time-out fails
formal:
	mkdir -p $(FORMAL_DIR)
	@status=0; \
	for proof in $(FORMAL_PROOFS); do \
	  (cd tests/formal && sby -f $$proof.sby proof -d ../../$(FORMAL_DIR)/$${proof}_proof > /dev/null); \
	  if test -f $(FORMAL_DIR)/$${proof}_proof/PASS; then echo "$$proof: PASS"; \
	  else echo "$$proof: no pass, see $(FORMAL_DIR)/$${proof}_proof/logfile.txt"; status=1; fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------
# Each proof on a broken copy must end with a counterexample: a reference
# builder that admits a fourth unit or whose filter step resets to 1, and a
# reset synchronizer whose second stages lack the asynchronous set.
$(FORMAL_DIR)/ipr_ref_build_mutated.sv: rtl/ipr_ref_build.sv
	mkdir -p $(FORMAL_DIR)
	sed 's/UNIT_SLOTS      = 3.d3;/UNIT_SLOTS      = 3'"'"'d4;/' $< > $@
	! cmp -s $< $@

$(FORMAL_DIR)/ipr_ref_build_step_mutated.sv: rtl/ipr_ref_build.sv
	mkdir -p $(FORMAL_DIR)
	sed 's/step_filter  <= 2.d0;/step_filter  <= 2'"'"'d1;/' $< > $@
	! cmp -s $< $@

$(FORMAL_DIR)/ipr_reset_sync_mutated.sv: rtl/ipr_reset_sync.sv
	mkdir -p $(FORMAL_DIR)
	sed 's/\.SETN   (rst_n_async)/.SETN   (1'"'"'b1)/' $< > $@
	! cmp -s $< $@

formal-mutated: $(FORMAL_DIR)/ipr_ref_build_mutated.sv $(FORMAL_DIR)/ipr_ref_build_step_mutated.sv \
  $(FORMAL_DIR)/ipr_reset_sync_mutated.sv
	@status=0; \
	for task in $(foreach proof,$(FORMAL_PROOFS),$(proof):mutated) ref_done:step_mutated; do \
	  proof=$${task%%:*}; name=$${task#*:}; \
	  (cd tests/formal && sby -f $$proof.sby $$name -d ../../$(FORMAL_DIR)/$${proof}_$$name > /dev/null); \
	  if test -f $(FORMAL_DIR)/$${proof}_$$name/FAIL; then echo "$$proof, task $$name: FAIL, as it must"; \
	  else echo "$$proof, task $$name: no counterexample"; status=1; fi; \
	done; \
	exit $$status
