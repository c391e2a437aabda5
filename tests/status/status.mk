# ============================================================================
# status.mk : directed tests of the status reply
# ============================================================================

STATUS_DIR     ?= build/status
STATUS_TIMEOUT ?= 300
STATUS_FILES   := tb/fakeram_256x64.sv tb/asap7_cells.sv tests/status/status_reset_tb.sv

.PHONY: status-test

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(STATUS_DIR)/Vstatus_reset_tb: $(RTL_FILES) $(STATUS_FILES) design.json
	@test -n "$(RTL_FILES)" || { echo "status-test: FAIL, no RTL files"; exit 1; }
	@mkdir -p $(STATUS_DIR)
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module status_reset_tb -Mdir $(STATUS_DIR) \
	  $(RTL_FILES) $(STATUS_FILES) > $(STATUS_DIR)/build.log 2>&1 \
	  || { tail -40 $(STATUS_DIR)/build.log; echo "status-test: FAIL, build error"; exit 1; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

status-test: $(STATUS_DIR)/Vstatus_reset_tb
	@timeout $(STATUS_TIMEOUT) $(STATUS_DIR)/Vstatus_reset_tb > $(STATUS_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "status-test: FAIL, time-out after $(STATUS_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(STATUS_DIR)/sim.log || grep -q '^BENCH FAIL' $(STATUS_DIR)/sim.log; then \
	    grep -E '^(ERROR|  got|  expected|BENCH FAIL)' $(STATUS_DIR)/sim.log || tail -20 $(STATUS_DIR)/sim.log; \
	    echo "status-test: FAIL, log in $(STATUS_DIR)/sim.log"; \
	    exit 1; \
	  fi; \
	  grep '^BENCH PASS' $(STATUS_DIR)/sim.log | sed 's/^/status-test: /'

# ============================================================================
# Status reply under rec_ready back-pressure
# ============================================================================

STATUS_STARVE_DIR   ?= build/status_starve
STATUS_STARVE_FILES := tb/fakeram_256x64.sv tb/asap7_cells.sv tests/status/status_starve_tb.sv

.PHONY: status-starve-test

$(STATUS_STARVE_DIR)/Vstatus_starve_tb: $(RTL_FILES) $(STATUS_STARVE_FILES) design.json
	@test -n "$(RTL_FILES)" || { echo "status-starve-test: FAIL, no RTL files"; exit 1; }
	@mkdir -p $(STATUS_STARVE_DIR)
	@verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module status_starve_tb -Mdir $(STATUS_STARVE_DIR) \
	  $(RTL_FILES) $(STATUS_STARVE_FILES) > $(STATUS_STARVE_DIR)/build.log 2>&1 \
	  || { tail -40 $(STATUS_STARVE_DIR)/build.log; echo "status-starve-test: FAIL, build error"; exit 1; }

status-starve-test: $(STATUS_STARVE_DIR)/Vstatus_starve_tb
	@timeout $(STATUS_TIMEOUT) $(STATUS_STARVE_DIR)/Vstatus_starve_tb > $(STATUS_STARVE_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "status-starve-test: FAIL, time-out after $(STATUS_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(STATUS_STARVE_DIR)/sim.log || grep -q '^BENCH FAIL' $(STATUS_STARVE_DIR)/sim.log; then \
	    grep -E '^(ERROR|BENCH FAIL)' $(STATUS_STARVE_DIR)/sim.log || tail -20 $(STATUS_STARVE_DIR)/sim.log; \
	    echo "status-starve-test: FAIL, log in $(STATUS_STARVE_DIR)/sim.log"; \
	    exit 1; \
	  fi; \
	  grep -E '^(status reply|BENCH PASS)' $(STATUS_STARVE_DIR)/sim.log | sed 's/^/status-starve-test: /'
