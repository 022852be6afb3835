FLOW_HOME ?= /opt/orfs/flow
WORK := $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps
RESULTS := $(WORK)/results/asap7/tcam_stage/base
REPORTS := $(WORK)/reports/asap7/tcam_stage/base

# The platform sets DONT_USE_CELLS itself, so only the command line can add to it.
# DFFHQx4 has no scan twin, and synthesis would map every flop to it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Synthesis maps to RVT alone, and the timing repairs later move cells to LVT and SLVT where paths need them.
# It maps no scan flops either: the swap after the floorplan puts them in, and the repairs may then size them.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_L *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk
FLOW = $(ORFS) WORK_HOME=$(WORK) NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'
SYNTH = $(ORFS) WORK_HOME=$(WORK) NUM_CORES=8 DONT_USE_CELLS='$(SYNTH_DONT_USE)'

.PHONY: synth floorplan place cts route eco eco2 final ci-place trial-synth early check-floorplan ci hold-shift signoff check-final cells-final clock-report bus-plan ir-map handoff liberty-compare clean

# STAGE DIGESTS
# A stage runs again when the content of its inputs changes, whatever the file dates.
# Each digest covers the stage's files, its sections of flow/config.mk and the stage before.
RTL := design.json $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

digest = $(firstword $(shell { echo '$(1)'; cat $(2) /dev/null; awk -v sections='$(3)' '/^\043 [A-Z][A-Z ]*$$/ { on = index(sections, substr($$0, 3)) > 0 } on' flow/config.mk; } | sha1sum))

SYNTH_DIGEST := $(call digest,$(SYNTH_DONT_USE),$(RTL) constraints/tcam_stage.func.sdc,DESIGN SYNTHESIS)
FLOORPLAN_DIGEST := $(call digest,$(SYNTH_DIGEST) $(DONT_USE),$(wildcard flow/floorplan/*.tcl) scripts/scan_swap.tcl scripts/scan_twin.tcl,FLOORPLAN)
GLOBAL_PLACE_DIGEST := $(call digest,$(FLOORPLAN_DIGEST),flow/global_place.tcl flow/scan_enable_tree.tcl scripts/scan_stitch.tcl,PLACEMENT)
PLACE_DIGEST := $(call digest,$(GLOBAL_PLACE_DIGEST),,DETAILED PLACEMENT)
CTS_DIGEST := $(call digest,$(PLACE_DIGEST),flow/pre_cts.tcl flow/post_cts.tcl flow/timing.tcl flow/clock_fixes.tcl flow/port_registers.tcl,CLOCK TREE)
ROUTE_DIGEST := $(call digest,$(CTS_DIGEST),flow/pre_global_route.tcl flow/global_route_repair.tcl,ROUTING)
ECO_DIGEST := $(call digest,$(ROUTE_DIGEST),flow/eco.tcl flow/eco_extract.tcl flow/eco_timing.tcl,)
ECO2_DIGEST := $(call digest,$(ECO_DIGEST) round 2,,)
FINAL_DIGEST := $(call digest,$(ECO2_DIGEST),flow/pre_final_report.tcl,FINISHING)

# A stage that runs drops its own stamp and those of every later stage
restamp = rm -f $(foreach stage,$(1),$(STAMPS)/$(stage).*) && mkdir -p $(STAMPS) && touch $@

# STAGES
synth: $(STAMPS)/synth.$(SYNTH_DIGEST)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_DIGEST)
place: $(STAMPS)/place.$(PLACE_DIGEST)
cts: $(STAMPS)/cts.$(CTS_DIGEST)
route: $(STAMPS)/route.$(ROUTE_DIGEST)
eco: $(STAMPS)/eco.$(ECO_DIGEST)
eco2: $(STAMPS)/eco2.$(ECO2_DIGEST)
final: $(STAMPS)/final.$(FINAL_DIGEST)

$(STAMPS)/synth.$(SYNTH_DIGEST):
	$(SYNTH) do-yosys-canonicalize do-yosys do-1_synth
	$(call restamp,synth floorplan global_place place cts route eco eco2 final)

$(STAMPS)/floorplan.$(FLOORPLAN_DIGEST): | $(STAMPS)/synth.$(SYNTH_DIGEST)
	$(FLOW) do-floorplan
	$(call restamp,floorplan global_place place cts route eco eco2 final)

$(STAMPS)/global_place.$(GLOBAL_PLACE_DIGEST): | $(STAMPS)/floorplan.$(FLOORPLAN_DIGEST)
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call restamp,global_place place cts route eco eco2 final)

$(STAMPS)/place.$(PLACE_DIGEST): | $(STAMPS)/global_place.$(GLOBAL_PLACE_DIGEST)
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call restamp,place cts route eco eco2 final)

$(STAMPS)/cts.$(CTS_DIGEST): | $(STAMPS)/place.$(PLACE_DIGEST)
	$(FLOW) do-cts
	$(call restamp,cts route eco eco2 final)

# The repair on the global route runs in a session of its own between the global and the detailed route
$(STAMPS)/route.$(ROUTE_DIGEST): | $(STAMPS)/cts.$(CTS_DIGEST)
	$(FLOW) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_before_repair.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/global_route_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb
	$(call restamp,route eco eco2 final)

# The first ECO round reads 5_route_routed.odb and writes 5_route.odb, kept as 5_4_eco1.odb.
# Extraction has sessions of its own before and after, since it rewrites the wires of the session's copy.
$(STAMPS)/eco.$(ECO_DIGEST): | $(STAMPS)/route.$(ROUTE_DIGEST)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_before TCAM_ECO_ODB=5_route_routed.odb TCAM_ECO_SPEF=5_4_eco_before
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco TCAM_ECO_ROUND=1
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_after TCAM_ECO_ODB=5_route.odb TCAM_ECO_SPEF=5_4_eco_after
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco1.odb
	$(call restamp,eco eco2 final)

# The second round reads 5_4_eco1.odb with its extracted parasitics and writes 5_route.odb.
$(STAMPS)/eco2.$(ECO2_DIGEST): | $(STAMPS)/eco.$(ECO_DIGEST)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2 TCAM_ECO_ROUND=2
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract_after TCAM_ECO_ODB=5_route.odb TCAM_ECO_SPEF=5_5_eco2_after
	$(call restamp,eco2 final)

$(STAMPS)/final.$(FINAL_DIGEST): | $(STAMPS)/eco2.$(ECO2_DIGEST)
	$(FLOW) do-finish do-gds
	$(call restamp,final)

# BENCH
# The bench in tb/ is locked at release 1.2. The bench of the current RTL is that bench with the
# patches of tb/patches/ applied in order, in a copy under build/bench.
BENCH := build/bench
BENCH_PATCHES := $(sort $(wildcard tb/patches/*.patch))
.PHONY: bench-sources
bench-sources:
	rm -rf $(BENCH)
	mkdir -p $(BENCH)
	cp -r tb $(BENCH)/
	for patch in $(BENCH_PATCHES); do patch -d $(BENCH) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# CI
# The flow through global placement, then a check of its database
ci-place: $(STAMPS)/global_place.$(GLOBAL_PLACE_DIGEST)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place

early: ci-place
	signoff run signoff/tcam_stage.toml --early $(RESULTS)/3_3_place_gp.odb --out build/flow/early

# The placed database and the flow settings against the floorplan and scan targets
check-floorplan: ci-place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The landing checks, ending on a passed and failed count
ci:
	bash scripts/ci.sh

# REPORTS
# Timing by path group at both corners and the cell counts of one database, as in make report-3_place
report-%:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_$* ODB_FILE=$*.odb SDC_NAME=$*.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count_$* ODB_FILE=$*.odb

# How far the detailed route and extraction move hold slack, SRAM lead and port registers from
# the route stage's global-route estimate; run after make eco
hold-shift:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/hold_shift.tcl RUN_LOG_NAME_STEM=hold_shift_estimate HOLD_SHIFT_STEP=estimate
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/hold_shift.tcl RUN_LOG_NAME_STEM=hold_shift_extracted HOLD_SHIFT_STEP=extracted

# SIGN-OFF
# The flow to GDS, the sign-off command in full, then the project's own checks; it takes hours
signoff:
	bash scripts/signoff.sh

# Pins, outline, macros, layers and scan chains of the final database, against the floorplan
check-final:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/6_final.odb

# Cells and SLVT share of the final database, within the specification's 25%
cells-final:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count_final ODB_FILE=6_final.odb SLVT_LIMIT=25

# Insertion, skew, port registers and SRAM lead at one corner, from the sign-off parasitics
CORNER ?= slow
SPEF ?=
REPORT_ODB ?= $(RESULTS)/6_final.odb
REPORT_NAME ?= clock
clock-report:
	mkdir -p build/signoff
	env FLOW_HOME=$(FLOW_HOME) TCAM_CORNER=$(CORNER) TCAM_ODB=$(REPORT_ODB) TCAM_SDC=constraints/tcam_stage.func.sdc \
	  TCAM_SPEF_$(shell echo $(CORNER) | tr a-z A-Z)=$(SPEF) TCAM_CLOCK_REPORT=build/signoff/$(REPORT_NAME)_$(CORNER).txt \
	  openroad -threads 4 -exit scripts/clock_report.tcl

# Arrival of scan_en at the scan flops and clock gates, and the setup and hold that a tester must leave
# it against the clock ports, at one corner
.PHONY: scan-enable-report
scan-enable-report:
	mkdir -p build/signoff
	env FLOW_HOME=$(FLOW_HOME) TCAM_CORNER=$(CORNER) TCAM_ODB=$(REPORT_ODB) TCAM_SDC=constraints/tcam_stage.func.sdc \
	  TCAM_SPEF_$(shell echo $(CORNER) | tr a-z A-Z)=$(SPEF) TCAM_SCAN_ENABLE_REPORT=build/signoff/scan_enable_$(CORNER).txt \
	  openroad -threads 4 -exit scripts/scan_enable_report.tcl

# The bus plan from the routed database, setup at SS and hold at FF, written into the documents
SPEF_FAST ?=
BUS_PLAN_RUN ?= the routed database of \`\`make final\`\` (6_final.odb)
bus-plan:
	env FLOW_HOME=$(FLOW_HOME) TCAM_ODB=$(REPORT_ODB) TCAM_SDC=constraints/tcam_stage.func.sdc TCAM_SPEF_SLOW=$(SPEF) TCAM_SPEF_FAST=$(SPEF_FAST) \
	  TCAM_RUN="$(BUS_PLAN_RUN) at commit $(shell git rev-parse --short HEAD)" TCAM_BUS_PLAN=doc/bus_plan.rst \
	  openroad -threads 4 -exit scripts/bus_plan.tcl

# Maps of the static drop of each supply net, from the voltages that the sign-off run's ir check wrote
IR_DIR ?= build/signoff/tcam_stage/ir
ir-map:
	for net in VDD VSS; do klayout -zz -r scripts/ir_map.py -rd table=$(IR_DIR)/$$net.voltage.csv -rd net=$$net -rd out=build/signoff/ir_$$net.png || exit 1; done

# HAND-OFF
# The views for chip integration, from the final layout. Each timing view has a session of its own.
HANDOFF := build/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_PARASITICS ?= build/signoff/tcam_stage/parasitics
HANDOFF_VIEWS := tcam_stage.gds tcam_stage.lef tcam_stage.v tcam_stage_slow.spef tcam_stage_fast.spef \
  tcam_stage_slow.lib tcam_stage_fast.lib tcam_stage_slow.func.sdc tcam_stage_fast.func.sdc \
  tcam_stage_slow.shift.sdc tcam_stage_fast.shift.sdc
handoff_session = env FLOW_HOME=$(FLOW_HOME) TCAM_HANDOFF_VIEW=$(1) TCAM_ODB=$(HANDOFF_ODB) TCAM_PARASITICS=$(HANDOFF_PARASITICS) \
  TCAM_MODEL_SDC=constraints/tcam_stage.model.sdc TCAM_HANDOFF_DIR=$(HANDOFF) \
  openroad -threads 4 -no_init -log $(HANDOFF)/logs/$(1).log -exit scripts/handoff.tcl

# Mode, corner, and whether the session reads the project SDC and resolves it or reads the resolved one
handoff_sdc_session = env FLOW_HOME=$(FLOW_HOME) TCAM_MODE=$(1) TCAM_CORNER=$(2) TCAM_SDC_ROLE=$(3) TCAM_SDC=$(4) \
  TCAM_ODB=$(HANDOFF_ODB) TCAM_HANDOFF_DIR=$(HANDOFF) \
  openroad -threads 4 -no_init -log $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log -exit scripts/handoff_sdc.tcl

# The project SDC takes the layout's clock arrivals for its port delays from a procedure of the
# sign-off installation, which the chip can't load. Each mode and corner gets them as numbers,
# and the port slacks of both SDCs on the flat layout must agree.
HANDOFF_SDC_RUNS := func_slow func_fast shift_slow shift_fast
handoff_sdc_compare = tclsh scripts/handoff_sdc_compare.tcl $(HANDOFF)/sdc_check $(HANDOFF_SDC_RUNS) > $(HANDOFF)/sdc_check/compare.txt; \
  status=$$?; cat $(HANDOFF)/sdc_check/compare.txt; exit $$status

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/sdc_check
	cp $(HANDOFF_GDS) $(HANDOFF)/tcam_stage.gds
	$(call handoff_session,abstract)
	$(call handoff_session,slow)
	$(call handoff_session,fast)
	$(call handoff_sdc_session,func,slow,project,constraints/tcam_stage.func.sdc)
	$(call handoff_sdc_session,func,slow,resolved,$(HANDOFF)/tcam_stage_slow.func.sdc)
	$(call handoff_sdc_session,func,fast,project,constraints/tcam_stage.func.sdc)
	$(call handoff_sdc_session,func,fast,resolved,$(HANDOFF)/tcam_stage_fast.func.sdc)
	$(call handoff_sdc_session,shift,slow,project,constraints/tcam_stage.shift.sdc)
	$(call handoff_sdc_session,shift,slow,resolved,$(HANDOFF)/tcam_stage_slow.shift.sdc)
	$(call handoff_sdc_session,shift,fast,project,constraints/tcam_stage.shift.sdc)
	$(call handoff_sdc_session,shift,fast,resolved,$(HANDOFF)/tcam_stage_fast.shift.sdc)
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$view || { echo "$(HANDOFF)/$$view is missing or empty"; exit 1; }; done
	@ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	$(handoff_sdc_compare)

# The same comparison on the port slacks that make handoff left
.PHONY: handoff-sdc-check
handoff-sdc-check:
	$(handoff_sdc_compare)

# The hand-off Liberty model at SS against the flat layout, for a few port paths; run after make handoff
liberty-compare:
	env FLOW_HOME=$(FLOW_HOME) TCAM_LIBERTY_VIEW=model TCAM_HANDOFF_DIR=$(HANDOFF) TCAM_TABLE=$(HANDOFF)/liberty_model.tsv \
	  sta -no_init -no_splash -threads 4 -exit scripts/liberty_compare.tcl > $(HANDOFF)/logs/liberty_model.log 2>&1
	env FLOW_HOME=$(FLOW_HOME) TCAM_LIBERTY_VIEW=flat TCAM_HANDOFF_DIR=$(HANDOFF) TCAM_ODB=$(HANDOFF_ODB) TCAM_TABLE=$(HANDOFF)/liberty_flat.tsv \
	  openroad -threads 4 -no_init -log $(HANDOFF)/logs/liberty_flat.log -exit scripts/liberty_compare.tcl
	paste $(HANDOFF)/liberty_model.tsv $(HANDOFF)/liberty_flat.tsv | awk -F'\t' \
	  'BEGIN { printf "%-16s %-8s %-20s %9s %9s %9s\n", "port", "clock", "arc (ps at SS)", "model", "flat", "model-flat" } \
	   $$1 != $$5 || $$3 != $$7 { print "rows differ: " $$0; bad = 1; exit 1 } \
	   { printf "%-16s %-8s %-20s %9.1f %9.1f %9.1f\n", $$1, $$2, $$3, $$4, $$8, $$4 - $$8; rows++ } \
	   END { if (bad || rows == 0) exit 1 }' | tee $(HANDOFF)/liberty_compare.txt
