# ============================================================================
# equiv.mk : changed units against their base commit
# ============================================================================

EQUIV_DIR      := build/equiv
EQUIV_BASE     ?= 311a424
EQUIV_BASE_DIR := $(EQUIV_DIR)/base_$(EQUIV_BASE)
EQUIV_UNITS    := recon_out predict ref_build

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Each unit names its top, its files in rtl/, the internal wires whose
# meaning changed (left unpaired), gold and gate wires to pair, and the
# file and edit of its broken copy. A unit whose function changed after the
# base names the same change as an edit of its base file, so that the proof
# still covers the restructuring alone.

equiv_recon_out_top      := ipr_recon_out
equiv_recon_out_files    := ipr_fifo.sv ipr_recon_out.sv
equiv_recon_out_mutated  := ipr_recon_out.sv
equiv_recon_out_mutation := s/used_kept - COUNT_W'(1)/used_kept - COUNT_W'(2)/

# Credit withheld while a status reply waits, as in the RTL since 5d6a4bc
equiv_recon_out_base_file := ipr_recon_out.sv
equiv_recon_out_base_edit := s/\(credit_q   <= .*!gap_done_next)\);/\1 \&\& !(st_valid \&\& !st_ready_q);/

equiv_predict_top        := ipr_predict
equiv_predict_files      := ipr_pkg.sv ipr_pred_lane.sv ipr_predict.sv
equiv_predict_pairs      := left_row planar_left
equiv_predict_mutated    := ipr_predict.sv
equiv_predict_mutation   := s/14'(slope\[1\]) << 2 : 14'd0/14'(slope[1]) << 3 : 14'd0/

equiv_ref_build_top       := ipr_ref_build
equiv_ref_build_files     := ipr_pkg.sv ipr_ref_csa.sv ipr_ref_filter.sv ipr_ref_subst.sv ipr_ref_build.sv
equiv_ref_build_unmatched := u_filter.strong_active u_filter.filtered chunk_filtered
equiv_ref_build_pairs     := step step_filter step step_dc_top step step_dc_left
equiv_ref_build_mutated   := ipr_ref_filter.sv
equiv_ref_build_mutation  := s/strong_allowed \&\& strong_flat;/strong_flat;/

.PHONY: equiv-rtl equiv-rtl-mutated

# ----------------------------------------------------------------------------
# Base files
# ----------------------------------------------------------------------------

$(EQUIV_BASE_DIR)/.done:
	@mkdir -p $(EQUIV_BASE_DIR)
	@for file in $(sort $(foreach unit,$(EQUIV_UNITS),$(equiv_$(unit)_files))); do \
	  git show $(EQUIV_BASE):rtl/$$file > $(EQUIV_BASE_DIR)/$$file || exit 1; \
	done
	@$(foreach unit,$(EQUIV_UNITS),$(if $(equiv_$(unit)_base_edit), \
	  cp $(EQUIV_BASE_DIR)/$(equiv_$(unit)_base_file) $(EQUIV_BASE_DIR)/.unedited || exit 1; \
	  sed -i "$(equiv_$(unit)_base_edit)" $(EQUIV_BASE_DIR)/$(equiv_$(unit)_base_file) || exit 1; \
	  if cmp -s $(EQUIV_BASE_DIR)/.unedited $(EQUIV_BASE_DIR)/$(equiv_$(unit)_base_file); then \
	    echo "$(unit): the edit of its base file changed nothing"; exit 1; \
	  fi;))
	@touch $@

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# $(call equiv_run,UNIT,RTL_DIR,WORK) passes only when yosys ends without
# error and the status file says so, so a missing tool or file fails.

equiv_run = TMPDIR=/tmp EQUIV_TOP=$(equiv_$(1)_top) EQUIV_FILES="$(equiv_$(1)_files)" \
  EQUIV_UNMATCHED="$(equiv_$(1)_unmatched)" EQUIV_PAIRS="$(equiv_$(1)_pairs)" \
  EQUIV_BASE_DIR=$(EQUIV_BASE_DIR) EQUIV_RTL_DIR=$(2) EQUIV_WORK=$(3) \
  yosys -q -l $(3)/yosys.log -c tests/equiv/unit_equiv.tcl > /dev/null 2>&1 \
  && grep -q 'Equivalence successfully proven' $(3)/$(equiv_$(1)_top).status

equiv-rtl: $(EQUIV_BASE_DIR)/.done
	@status=0; \
	$(foreach unit,$(EQUIV_UNITS), \
	  mkdir -p $(EQUIV_DIR)/$(unit); \
	  if $(call equiv_run,$(unit),rtl,$(EQUIV_DIR)/$(unit)); then \
	    echo "$(unit): equal to $(EQUIV_BASE), $$(grep -o '[0-9]* .equiv cells' $(EQUIV_DIR)/$(unit)/$(equiv_$(unit)_top).status | head -1)"; \
	  else \
	    echo "$(unit): not proven, see $(EQUIV_DIR)/$(unit)/yosys.log"; status=1; \
	  fi;) \
	exit $$status

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# Each unit's broken copy must end with an unproven point, not with any
# other error.

equiv-rtl-mutated: $(EQUIV_BASE_DIR)/.done
	@status=0; \
	$(foreach unit,$(EQUIV_UNITS), \
	  work=$(EQUIV_DIR)/$(unit)_mutated; \
	  mkdir -p $$work/rtl; \
	  for file in $(equiv_$(unit)_files); do cp rtl/$$file $$work/rtl/$$file; done; \
	  sed -i "$(equiv_$(unit)_mutation)" $$work/rtl/$(equiv_$(unit)_mutated); \
	  if cmp -s rtl/$(equiv_$(unit)_mutated) $$work/rtl/$(equiv_$(unit)_mutated); then \
	    echo "$(unit): the edit of its broken copy changed nothing"; status=1; \
	  elif $(call equiv_run,$(unit),$$work/rtl,$$work); then \
	    echo "$(unit) on its broken copy: proven, which it must not be"; status=1; \
	  elif grep -q 'unproven .equiv cells in .equiv_status -assert' $$work/yosys.log; then \
	    echo "$(unit) on its broken copy: not proven, as it must"; \
	  else \
	    echo "$(unit) on its broken copy: yosys failed otherwise, see $$work/yosys.log"; status=1; \
	  fi;) \
	exit $$status
