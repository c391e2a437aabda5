# ============================================================================
# xprop.mk : four-state reset check of the synthesized netlist
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= build/flow
XPROP_DIR     ?= build/xprop
XPROP_TIMEOUT ?= 300

.PHONY: xprop

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Icarus cannot elaborate the RTL (unpacked array parameters and an internal
# assertion on packed selects), so the check runs on the synthesized netlist.
# The kit ships its models for the R flavour only. They are renamed here for
# the L and SL flavours of the netlist, and the second copy drops the shared
# primitives, which may be defined once.
XPROP_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(XPROP_DIR)/cells.v: $(XPROP_KIT_MODELS)
	@test -n "$(XPROP_KIT_MODELS)" || { echo "xprop: no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@cat $(XPROP_KIT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@.tmp
	@cat $(XPROP_KIT_MODELS) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
	  | sed '/^primitive/,/^endprimitive/d' >> $@.tmp
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The timeout covers a hung run. Icarus reports unsupported specify forms of
# the kit models as "sorry", which are left in the compile log.
xprop: synth $(XPROP_DIR)/cells.v
	@test -f $(FLOW_BUILD)/1_synth.v || { echo "xprop: FAIL, $(FLOW_BUILD)/1_synth.v missing"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@iverilog -g2012 -s xprop_tb -o $(XPROP_DIR)/xprop.vvp \
	  tests/xprop/xprop_tb.sv $(FLOW_BUILD)/1_synth.v tb/fakeram_256x64.sv $(XPROP_DIR)/cells.v \
	  > $(XPROP_DIR)/compile.log 2>&1 \
	  || { tail -20 $(XPROP_DIR)/compile.log; echo "xprop: FAIL, compile error"; exit 1; }
	@timeout $(XPROP_TIMEOUT) vvp -n $(XPROP_DIR)/xprop.vvp > $(XPROP_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "xprop: FAIL, time-out after $(XPROP_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(XPROP_DIR)/sim.log || grep -q '^FAIL' $(XPROP_DIR)/sim.log; then \
	    grep -E '^(FAIL|ERROR)' $(XPROP_DIR)/sim.log || tail -20 $(XPROP_DIR)/sim.log; \
	    echo "xprop: FAIL, log in $(XPROP_DIR)/sim.log"; \
	    exit 1; \
	  fi; \
	  grep '^PASS' $(XPROP_DIR)/sim.log | sed 's/^/xprop: /'
