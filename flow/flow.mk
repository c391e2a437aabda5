# ============================================================================
# flow.mk : synthesis to placement, each stage rerun on changed inputs
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= build/flow
THREADS       ?= 4
TIMING_DRIVEN ?= 1
YOSYS         ?= yosys
OPENROAD      ?= openroad -no_init -no_splash -exit
RTL_FILES     ?= rtl/ipr_pkg.sv $(filter-out rtl/ipr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export FLOW_HOME FLOW_BUILD THREADS RTL_FILES TIMING_DRIVEN
export QT_QPA_PLATFORM := offscreen

FLOW_PLATFORM := flow/platform.tcl
FLOW_SETTINGS := flow/settings.tcl flow/platform.tcl
FLOW_SDC      := constraints/ipr_func.sdc

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call flow_stage,NAME,OUTPUT,INPUTS,COMMAND,OPTIONS)
# A stage runs when its output is missing or the hash of its input files
# (names and contents, the previous database included) and options differs
# from the hash of its last good run. File dates play no part.
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@sum=$$({ sha256sum $(3); echo "$(5)"; } | sha256sum | cut -c1-32); \
	if [ -f $(2) ] && [ "$$(cat $(FLOW_BUILD)/$(1).sum 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).sum; \
	  echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! $(4) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(FLOW_BUILD)/logs/$(1).log; \
	    echo "$(1): FAILED"; \
	    exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_BUILD)/logs/runtimes.txt; \
	  echo $$sum > $(FLOW_BUILD)/$(1).sum; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: area-report-final skew-report power-by-unit stage-sums synth floorplan pdn scan place-global place scan-stitch scan-shift cts route-global route-detail eco eco-route eco-vt fill gds report-final flow-final flow-ci check-floorplan ir-floorplan layout-png eco-png flow-clean

synth:
	$(call flow_stage,synth,$(FLOW_BUILD)/1_synth.v,\
	  $(RTL_FILES) flow/synth.tcl $(FLOW_PLATFORM),\
	  $(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_BUILD)/2_floorplan.odb,\
	  $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETTINGS),\
	  $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call flow_stage,pdn,$(FLOW_BUILD)/3_pdn.odb,\
	  $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS),\
	  $(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call flow_stage,scan,$(FLOW_BUILD)/4_scan.odb,\
	  $(FLOW_BUILD)/3_pdn.odb flow/scan_swap.tcl $(FLOW_PLATFORM),\
	  $(OPENROAD) flow/scan_swap.tcl)

place-global: scan
	$(call flow_stage,place_global,$(FLOW_BUILD)/5_global.odb,\
	  $(FLOW_BUILD)/4_scan.odb flow/place_global.tcl $(FLOW_SETTINGS) $(FLOW_SDC),\
	  $(OPENROAD) flow/place_global.tcl,timing_driven=$(TIMING_DRIVEN))

place: place-global
	$(call flow_stage,place_detail,$(FLOW_BUILD)/6_detail.odb,\
	  $(FLOW_BUILD)/5_global.odb flow/place_detail.tcl $(FLOW_SETTINGS) $(FLOW_SDC),\
	  $(OPENROAD) flow/place_detail.tcl)

# Chains are stitched on the legal placement, so that place and flow-ci stay
# as they are. The stitched nets get their buffers and legal places here.
FLOW_SCAN_SDC := constraints/ipr_func_scan.sdc

scan-stitch: place
	$(call flow_stage,scan_stitch,$(FLOW_BUILD)/6_1_stitch.odb,\
	  $(FLOW_BUILD)/6_detail.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC),\
	  $(OPENROAD) flow/scan_stitch.tcl)

cts: scan-stitch
	$(call flow_stage,cts,$(FLOW_BUILD)/7_cts.odb,\
	  $(FLOW_BUILD)/6_1_stitch.odb flow/cts.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC),\
	  $(OPENROAD) flow/cts.tcl)

route-global: cts
	$(call flow_stage,route_global,$(FLOW_BUILD)/8_route_global.odb,\
	  $(FLOW_BUILD)/7_cts.odb flow/route_global.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC),\
	  $(OPENROAD) flow/route_global.tcl)

route-detail: route-global
	$(call flow_stage,route_detail,$(FLOW_BUILD)/9_route.odb,\
	  $(FLOW_BUILD)/8_route_global.odb flow/route_detail.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC),\
	  $(OPENROAD) flow/route_detail.tcl)

# Timing repair on extracted parasitics to a margin, with a global route of
# the changed nets
eco: route-detail
	$(call flow_stage,eco,$(FLOW_BUILD)/9_eco.odb,\
	  $(FLOW_BUILD)/9_route.odb flow/eco.tcl flow/extract.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC),\
	  $(OPENROAD) flow/eco.tcl)

# Route of the nets that the ECO left open. An attempt that the router
# stops on a pin without access writes the database of the next one.
ECO_ROUTE_ATTEMPTS = for attempt in 1 2 3; do \
	  ECO_ROUTE_ATTEMPT=$$attempt $(OPENROAD) flow/eco_route.tcl || exit 1; \
	  test -f $(FLOW_BUILD)/eco/9_eco_attempt$$((attempt + 1)).odb || exit 0; \
	done

eco-route: eco
	$(call flow_stage,eco_route,$(FLOW_BUILD)/9_eco_route.odb,\
	  $(FLOW_BUILD)/9_eco.odb flow/eco_route.tcl flow/extract.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC),\
	  ( $(ECO_ROUTE_ATTEMPTS) ))

# Threshold swaps alone, which keep every wire, to the final margin
eco-vt: eco-route
	$(call flow_stage,eco_vt,$(FLOW_BUILD)/9_eco_vt.odb,\
	  $(FLOW_BUILD)/9_eco_route.odb flow/eco_vt.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC),\
	  $(OPENROAD) flow/eco_vt.tcl)

fill: eco-vt
	$(call flow_stage,fill,$(FLOW_BUILD)/final/ipr.final.odb,\
	  $(FLOW_BUILD)/9_eco_vt.odb flow/fill.tcl $(FLOW_SETTINGS),\
	  $(OPENROAD) flow/fill.tcl)

# The GDS is streamed beside the DEF, since the technology file names its
# LEF files relative to the DEF's folder. The SRAM abstract has no layout.
FINAL_DIR   := $(FLOW_BUILD)/final
KLAYOUT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS     = $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/views.tcl lef)
GDS_CELLS    = $(shell FLOW_HOME=$(FLOW_HOME) tclsh flow/views.tcl gds)
PYTHON_EXE  ?= python3

gds: fill
	$(call flow_stage,gds,$(FINAL_DIR)/ipr.gds,\
	  $(FINAL_DIR)/ipr.def flow/views.tcl,\
	  flow/stream_gds.sh $(FINAL_DIR) $(KLAYOUT_LYT) "$(GDS_LEFS)" "$(GDS_CELLS)")

report-final: fill
	$(call flow_stage,report_final,$(FLOW_BUILD)/reports/final_summary.txt,\
	  $(FINAL_DIR)/ipr.final.odb flow/report_final.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC),\
	  $(OPENROAD) flow/report_final.tcl)

flow-final: gds report-final

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views read the final database and its SPEF alone, so views-build
# serves a database that an earlier run has left.
VIEWS_DIR  ?= build/views
VIEWS_WORK ?= $(FLOW_BUILD)/views
export VIEWS_DIR VIEWS_WORK

VIEWS_MODEL_INPUTS := $(FINAL_DIR)/ipr.final.odb $(FINAL_DIR)/ipr.spef flow/timing_model.tcl \
  $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SCAN_SDC)

.PHONY: views views-build

views: flow-final
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-build

views-build:
	$(call flow_stage,views_files,$(VIEWS_DIR)/ipr_shift.sdc,\
	  $(FINAL_DIR)/ipr.gds $(FINAL_DIR)/ipr.spef flow/handoff.sh $(FLOW_SDC) $(FLOW_SCAN_SDC) constraints/ipr_shift.sdc,\
	  flow/handoff.sh $(FINAL_DIR) $(VIEWS_DIR))
	$(call flow_stage,views_lef,$(VIEWS_DIR)/ipr.lef,\
	  $(FINAL_DIR)/ipr.final.odb flow/abstract.tcl $(FLOW_SETTINGS),\
	  $(OPENROAD) flow/abstract.tcl)
	$(call flow_stage,views_netlist,$(VIEWS_DIR)/ipr.v,\
	  $(FINAL_DIR)/ipr.final.odb flow/netlist.tcl $(FLOW_PLATFORM),\
	  $(OPENROAD) flow/netlist.tcl)
	$(call flow_stage,views_lib_ss,$(VIEWS_DIR)/ipr_ss.lib,$(VIEWS_MODEL_INPUTS),\
	  VIEWS_CORNER=ss $(OPENROAD) flow/timing_model.tcl)
	$(call flow_stage,views_lib_tt,$(VIEWS_DIR)/ipr_tt.lib,$(VIEWS_MODEL_INPUTS),\
	  VIEWS_CORNER=tt $(OPENROAD) flow/timing_model.tcl)
	$(call flow_stage,views_lib_ff,$(VIEWS_DIR)/ipr_ff.lib,$(VIEWS_MODEL_INPUTS),\
	  VIEWS_CORNER=ff $(OPENROAD) flow/timing_model.tcl)

# ----------------------------------------------------------------------------
# Checks and analyses
# ----------------------------------------------------------------------------

# Shift a random pattern through every chain of the final netlist, in the
# order that the clock tree stage gave them, with the kit cells modelled
# from Liberty.
SCAN_SIM := $(FLOW_BUILD)/scan

scan-shift: fill
	@mkdir -p $(SCAN_SIM)
	$(OPENROAD) tests/scan/scan_netlist.tcl > $(SCAN_SIM)/netlist.log 2>&1 || (tail -20 $(SCAN_SIM)/netlist.log; exit 1)
	$(YOSYS) -q -c tests/scan/scan_cells.tcl
	verilator --binary -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module scan_shift_tb -Mdir $(SCAN_SIM)/obj \
	  $(SCAN_SIM)/kit_cells.v tests/scan/scan_cells.sv $(SCAN_SIM)/ipr_stitch.v tests/scan/scan_shift_tb.sv \
	  > $(SCAN_SIM)/build.log 2>&1 || (tail -40 $(SCAN_SIM)/build.log; exit 1)
	$(SCAN_SIM)/obj/Vscan_shift_tb +chains=$(FLOW_BUILD)/scan_order.txt \
	  +flops=$$(grep -cE '^ *SDFH' $(SCAN_SIM)/ipr_stitch.v) | tee $(SCAN_SIM)/shift.log
	grep -q '^PASS' $(SCAN_SIM)/shift.log

CHECK_DB ?= $(FLOW_BUILD)/5_global.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

# CI places without the timing-driven passes, which take three quarters of
# the placement time at full size and which no CI check reads.
flow-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place-global TIMING_DRIVEN=0
	CHECK_DB=$(FLOW_BUILD)/5_global.odb $(OPENROAD) flow/check_floorplan.tcl

ir-floorplan: place
	$(call flow_stage,ir_floorplan,$(FLOW_BUILD)/ir/summary.txt,\
	  $(FLOW_BUILD)/6_detail.odb flow/ir_floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC),\
	  $(OPENROAD) flow/ir_floorplan.tcl)

layout-png: fill
	$(OPENROAD) flow/layout_png.tcl

# Cells that the ECO changed and nets that its route gave new wires
eco-png: eco-route
	klayout -b -r flow/eco_png.py -rd cells=$(FLOW_BUILD)/reports/eco_cells.tsv \
	  -rd nets=$(FLOW_BUILD)/reports/eco_route_nets.tsv -rd image=$(FLOW_BUILD)/eco.png -rd width=720

# MD5 of every stage's output, for the run record, so that a rerun on
# another machine shows the first stage at which it parts.
STAGE_OUTPUTS := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_global.odb 6_detail.odb \
  6_1_stitch.odb 7_cts.odb 8_route_global.odb 9_route.odb 9_eco.odb 9_eco_route.odb 9_eco_vt.odb \
  final/ipr.final.odb final/ipr.def final/ipr.final.v
STAGE_SUMS    ?= $(FLOW_BUILD)/stage_sums.txt

stage-sums:
	@sums=$$(cd $(FLOW_BUILD) && md5sum $(STAGE_OUTPUTS)); status=$$?; \
	echo "$$sums" > $(STAGE_SUMS); cat $(STAGE_SUMS); exit $$status

flow-clean:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Area by unit and cell class
# ----------------------------------------------------------------------------

# Reads the synthesized netlist and the legal placement that a run left, and
# starts no stage. The inputs can point at another run's folder.
AREA_NETLIST  ?= $(FLOW_BUILD)/1_synth.v
AREA_PLACE_DB ?= $(FLOW_BUILD)/6_detail.odb
AREA_REPORTS  ?= $(FLOW_BUILD)/reports

.PHONY: area-report area-report-synth area-report-place

area-report: area-report-synth area-report-place
	@cat $(AREA_REPORTS)/area_synth.txt $(AREA_REPORTS)/area_place.txt

area-report-synth:
	@mkdir -p $(AREA_REPORTS)
	AREA_STAGE=synth AREA_INPUT=$(AREA_NETLIST) AREA_REPORT=$(AREA_REPORTS)/area_synth.txt \
	  $(OPENROAD) flow/area_report.tcl > $(AREA_REPORTS)/area_synth.log 2>&1 \
	  || { tail -5 $(AREA_REPORTS)/area_synth.log; exit 1; }

area-report-place:
	@mkdir -p $(AREA_REPORTS)
	AREA_STAGE=place AREA_INPUT=$(AREA_PLACE_DB) AREA_REPORT=$(AREA_REPORTS)/area_place.txt \
	  $(OPENROAD) flow/area_report.tcl > $(AREA_REPORTS)/area_place.log 2>&1 \
	  || { tail -5 $(AREA_REPORTS)/area_place.log; exit 1; }

# The same on the final database
area-report-final:
	@mkdir -p $(AREA_REPORTS)
	AREA_STAGE=place AREA_INPUT=$(FLOW_BUILD)/final/ipr.final.odb AREA_REPORT=$(AREA_REPORTS)/area_final.txt \
	  $(OPENROAD) flow/area_report.tcl > $(AREA_REPORTS)/area_final.log 2>&1 \
	  || { tail -5 $(AREA_REPORTS)/area_final.log; exit 1; }
	@cat $(AREA_REPORTS)/area_final.txt

# Clock arrival of every core_clk sink at SS on the final database, and the
# leaves of the sinks outside the widest window of the skew budget with
# their drivers' input arrival and delay
SKEW_BUDGET_PS ?= 30
skew-report:
	@mkdir -p $(AREA_REPORTS)
	SKEW_DB=$(FLOW_BUILD)/final/ipr.final.odb SKEW_SPEF=$(FLOW_BUILD)/final/ipr.spef \
	  SKEW_ROWS=$(AREA_REPORTS)/skew_sinks.tsv SKEW_LEAVES=$(AREA_REPORTS)/skew_leaves.tsv \
	  $(OPENROAD) flow/skew_sinks.tcl > $(AREA_REPORTS)/skew_sinks.log 2>&1 \
	  || { tail -5 $(AREA_REPORTS)/skew_sinks.log; exit 1; }
	$(PYTHON_EXE) flow/skew_sinks.py $(AREA_REPORTS)/skew_sinks.tsv $(AREA_REPORTS)/skew_leaves.tsv \
	  $(SKEW_BUDGET_PS) \
	  > $(AREA_REPORTS)/skew_report.txt
	@cat $(AREA_REPORTS)/skew_report.txt

# Power by unit, summed from the sign-off run's power per instance
POWER_INSTANCES ?= build/signoff/ipr/power/instances.tsv
power-by-unit:
	$(PYTHON_EXE) flow/power_by_unit.py $(POWER_INSTANCES) signoff/ipr.limits.toml
