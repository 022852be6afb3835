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
	bash scripts/signoff.sh; release=$$?; bash scripts/signoff_counters.sh; counters=$$?; [ $$release -eq 0 ] && [ $$counters -eq 0 ]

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

# COUNTERS ECO (RELEASE 1.3)
# The lookup and hit counters are added to the signed-off final database as an ECO. The RTL and
# bench change is a patch in eco/counters/ applied to a copy under build/; the 1.2 sources, flow
# and stage digests stay as they are. Each stage keeps its database in the ECO's results folder,
# the ORFS variant "counters", and runs again when the content of its inputs changes.
ECO := build/eco/counters
ECO_SOURCES := $(ECO)/src
# The sources and synthesis keep their stamps beside them, the layout stages in the flow's folder
ECO_STAMPS := $(ECO)/stamps
ECO_RESULTS := $(WORK)/results/asap7/tcam_stage/counters
ECO_SYNTH_RESULTS := $(CURDIR)/$(ECO)/synth/results/asap7/tcam_stage/base
ECO_FLOW = $(FLOW) FLOW_VARIANT=counters TCAM_FLOW_DIR=$(CURDIR)/flow TCAM_ECO_START=../base/6_final.odb
ECO_PATCHES := $(sort $(wildcard eco/counters/*.patch))
# The cells that synthesis maps to, for the register comparison
ECO_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
ECO_RTL = $(addprefix $(CURDIR)/$(ECO_SOURCES)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCES)/design.json 2>/dev/null))

COUNTERS_SOURCES_DIGEST := $(call digest,counters sources,$(ECO_PATCHES) $(RTL) $(wildcard tb/*) model/fakeram7_64x256.sv scripts/eco_design.py,)
# Synthesis reads only the RTL and the file list, so a change of the bench alone leaves it
COUNTERS_SYNTH_DIGEST := $(call digest,counters synthesis $(SYNTH_DONT_USE),eco/counters/rtl.patch eco/counters/design.patch $(RTL) constraints/tcam_stage.func.sdc,DESIGN SYNTHESIS)
COUNTERS_PATCH_DIGEST := $(call digest,$(COUNTERS_SYNTH_DIGEST) $(FINAL_DIGEST),eco/compare.py eco/functional.tcl eco/counters/patch.tcl scripts/scan_twin.tcl flow/eco_timing.tcl flow/timing.tcl,)
COUNTERS_PLACE_DIGEST := $(call digest,$(COUNTERS_PATCH_DIGEST),eco/place.tcl,DETAILED PLACEMENT)
COUNTERS_SCAN_DIGEST := $(call digest,$(COUNTERS_PLACE_DIGEST),eco/scan.tcl,)
COUNTERS_CLOCK_DIGEST := $(call digest,$(COUNTERS_SCAN_DIGEST),eco/clock.tcl flow/port_registers.tcl flow/clock_fixes.tcl,)
COUNTERS_ROUTE_DIGEST := $(call digest,$(COUNTERS_CLOCK_DIGEST),eco/route.tcl eco/routing.tcl flow/pre_global_route.tcl flow/eco_extract.tcl,ROUTING)
COUNTERS_REPAIR_DIGEST := $(call digest,$(COUNTERS_ROUTE_DIGEST),eco/repair.tcl,)
COUNTERS_FIX_DIGEST := $(call digest,$(COUNTERS_REPAIR_DIGEST),eco/fix.tcl flow/eco_extract.tcl,)
COUNTERS_FINAL_DIGEST := $(call digest,$(COUNTERS_FIX_DIGEST),flow/pre_final_report.tcl,FINISHING)
COUNTERS_STAGES := counters_patch counters_place counters_scan counters_clock counters_route counters_repair counters_fix counters_final

.PHONY: counters-check-final counters-cells counters-sources counters-synth counters-patch counters-place counters-scan counters-clock counters-route counters-repair counters-fix counters-final counters-signoff
counters-sources: $(ECO_STAMPS)/counters_sources.$(COUNTERS_SOURCES_DIGEST)
counters-synth: $(ECO_STAMPS)/counters_synth.$(COUNTERS_SYNTH_DIGEST)
counters-patch: $(STAMPS)/counters_patch.$(COUNTERS_PATCH_DIGEST)
counters-place: $(STAMPS)/counters_place.$(COUNTERS_PLACE_DIGEST)
counters-scan: $(STAMPS)/counters_scan.$(COUNTERS_SCAN_DIGEST)
counters-clock: $(STAMPS)/counters_clock.$(COUNTERS_CLOCK_DIGEST)
counters-route: $(STAMPS)/counters_route.$(COUNTERS_ROUTE_DIGEST)
counters-repair: $(STAMPS)/counters_repair.$(COUNTERS_REPAIR_DIGEST)
counters-fix: $(STAMPS)/counters_fix.$(COUNTERS_FIX_DIGEST)
counters-final: $(STAMPS)/counters_final.$(COUNTERS_FINAL_DIGEST)

# The patched copy holds rtl/, tb/, model/ and design.json, so that the bench scripts run in it
# as in the project. The sign-off configuration reads a copy of its design.json whose paths
# start at the project's root.
$(ECO_STAMPS)/counters_sources.$(COUNTERS_SOURCES_DIGEST):
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model design.json $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) > $(ECO)/design.json
	rm -f $(ECO_STAMPS)/counters_sources.* && mkdir -p $(ECO_STAMPS) && touch $@

$(ECO_STAMPS)/counters_synth.$(COUNTERS_SYNTH_DIGEST): | $(ECO_STAMPS)/counters_sources.$(COUNTERS_SOURCES_DIGEST)
	rm -rf $(ECO)/synth
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO)/synth NUM_CORES=8 DONT_USE_CELLS='$(SYNTH_DONT_USE)' VERILOG_FILES='$(ECO_RTL)' \
	  do-yosys-canonicalize do-yosys do-1_synth
	rm -f $(ECO_STAMPS)/counters_synth.* && touch $@

$(STAMPS)/counters_patch.$(COUNTERS_PATCH_DIGEST): | $(ECO_STAMPS)/counters_synth.$(COUNTERS_SYNTH_DIGEST) $(STAMPS)/final.$(FINAL_DIGEST)
	mkdir -p $(ECO_RESULTS)
	python3 eco/compare.py $(RESULTS)/1_2_yosys.v $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(ECO_LIBERTY) > $(ECO_RESULTS)/eco_registers.txt
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/counters/patch.tcl RUN_LOG_NAME_STEM=1_patch TCAM_ECO_NEW_SYNTH=$(ECO_SYNTH_RESULTS)/1_synth.odb
	$(call restamp,$(wordlist 1,8,$(COUNTERS_STAGES)))

$(STAMPS)/counters_place.$(COUNTERS_PLACE_DIGEST): | $(STAMPS)/counters_patch.$(COUNTERS_PATCH_DIGEST)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/place.tcl RUN_LOG_NAME_STEM=2_place
	$(call restamp,$(wordlist 2,8,$(COUNTERS_STAGES)))

$(STAMPS)/counters_scan.$(COUNTERS_SCAN_DIGEST): | $(STAMPS)/counters_place.$(COUNTERS_PLACE_DIGEST)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/scan.tcl RUN_LOG_NAME_STEM=3_scan
	$(call restamp,$(wordlist 3,8,$(COUNTERS_STAGES)))

$(STAMPS)/counters_clock.$(COUNTERS_CLOCK_DIGEST): | $(STAMPS)/counters_scan.$(COUNTERS_SCAN_DIGEST)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/clock.tcl RUN_LOG_NAME_STEM=4_clock
	$(call restamp,$(wordlist 4,8,$(COUNTERS_STAGES)))

# Extraction has a session of its own, since it rewrites the wires of the session's copy
$(STAMPS)/counters_route.$(COUNTERS_ROUTE_DIGEST): | $(STAMPS)/counters_clock.$(COUNTERS_CLOCK_DIGEST)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl RUN_LOG_NAME_STEM=5_1_eco_route
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_1_eco_extract TCAM_ECO_ODB=5_1_eco_route.odb TCAM_ECO_SPEF=5_1_eco_route
	$(call restamp,$(wordlist 5,8,$(COUNTERS_STAGES)))

$(STAMPS)/counters_repair.$(COUNTERS_REPAIR_DIGEST): | $(STAMPS)/counters_route.$(COUNTERS_ROUTE_DIGEST)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair
	mv $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_2_eco_repair.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(call restamp,$(wordlist 6,8,$(COUNTERS_STAGES)))

# The repair stage writes its database as 5_route.odb, which make renames for the fix stage
$(STAMPS)/counters_fix.$(COUNTERS_FIX_DIGEST): | $(STAMPS)/counters_repair.$(COUNTERS_REPAIR_DIGEST)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract TCAM_ECO_ODB=5_2_eco_repair.odb TCAM_ECO_SPEF=5_2_eco_repair
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/fix.tcl RUN_LOG_NAME_STEM=5_3_eco_fix
	$(call restamp,$(wordlist 7,8,$(COUNTERS_STAGES)))

$(STAMPS)/counters_final.$(COUNTERS_FINAL_DIGEST): | $(STAMPS)/counters_fix.$(COUNTERS_FIX_DIGEST)
	$(FLOW) FLOW_VARIANT=counters do-finish do-gds
	$(call restamp,counters_final)

# Sign-off of the ECO's layout with its own configuration and the project's own checks
counters-signoff:
	bash scripts/signoff_counters.sh

# The proof can fail: equiv of the ECO's layout against the synthesis of a deliberately wrong
# patch, in which LOOKUP_COUNT counts from the hit copy, must fail. ODB names the layout to
# prove, by default the ECO's final one.
COUNTERS_FAULT := build/eco/counters-fault
COUNTERS_FAULT_ODB ?= $(ECO_RESULTS)/6_final.odb
.PHONY: counters-equiv-fault
counters-equiv-fault: counters-sources
	rm -rf $(COUNTERS_FAULT)
	mkdir -p $(COUNTERS_FAULT)
	cp -r $(ECO_SOURCES) $(COUNTERS_FAULT)/src
	patch -d $(COUNTERS_FAULT)/src -p1 --no-backup-if-mismatch < eco/counters/faults/wrong_enable.patch
	$(ORFS) WORK_HOME=$(CURDIR)/$(COUNTERS_FAULT)/synth NUM_CORES=8 DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  VERILOG_FILES='$(subst $(ECO_SOURCES),$(COUNTERS_FAULT)/src,$(ECO_RTL))' do-yosys-canonicalize do-yosys do-1_synth
	signoff run signoff/tcam_stage_counters.toml -j 8 --only equiv -D synth=$(COUNTERS_FAULT)/synth/results/asap7/tcam_stage/base/1_2_yosys.v \
	  -D odb=$(COUNTERS_FAULT_ODB) --out $(COUNTERS_FAULT)/signoff > $(COUNTERS_FAULT)/signoff.log 2>&1; \
	  cat $(COUNTERS_FAULT)/signoff.log; grep -q '^FAIL  equiv' $(COUNTERS_FAULT)/signoff.log

# The fix stage's guards can fail: the stage runs on the repair stage's layout with one bad input
# at a time and must stop with the guard's message. Each case has a flow variant of its own under
# build/eco/fix-guards, which holds links to the repair stage's database and parasitics.
#   resized  a start database whose buffer of s_axi_awvalid has another size (eco/fix_guards.tcl)
#   port     a start database whose buffer of s_axi_awvalid has another name (eco/fix_guards.tcl)
#   timing   constraints with a hold uncertainty that the slew buffers break (eco/fix_guards.sdc)
FIX_GUARDS := $(CURDIR)/build/eco/fix-guards
FIX_GUARD_MESSAGES := resized='cells of the signed-off layout were resized' port='drives new cells and no buffer of the start layout' \
  timing='the fixes worsened timing at fast'
# Case, spoiled or plain start database, extra flow variables
fix_guard = results=$(FIX_GUARDS)/results/asap7/tcam_stage/$(1); \
  rm -rf $$results $(FIX_GUARDS)/logs/asap7/tcam_stage/$(1) && mkdir -p $$results && \
  ln -s $(ECO_RESULTS)/5_2_eco_repair.odb $(ECO_RESULTS)/5_2_eco_repair.spef $$results/ && \
  if [ $(2) = spoiled ]; then env TCAM_GUARD=$(1) TCAM_START_ODB=$(RESULTS)/6_final.odb TCAM_GUARD_ODB=$$results/start.odb \
    openroad -threads 4 -no_init -exit eco/fix_guards.tcl || exit 1; else ln -s $(RESULTS)/6_final.odb $$results/start.odb; fi; \
  if $(ORFS) WORK_HOME=$(FIX_GUARDS) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=$(1) TCAM_FLOW_DIR=$(CURDIR)/flow \
      TCAM_ECO_START=start.odb $(3) run RUN_SCRIPT=$(CURDIR)/eco/fix.tcl RUN_LOG_NAME_STEM=5_3_eco_fix > $(FIX_GUARDS)/$(1).log 2>&1; then \
    echo "FAIL: the fix stage passed the bad input $(1)"; exit 1; fi; \
  message=$$(echo "$(FIX_GUARD_MESSAGES)" | grep -o "$(1)='[^']*'" | cut -d"'" -f2); \
  line=$$(grep -F "ECO fix: " $(FIX_GUARDS)/$(1).log | grep -F "$$message" | head -n 1); \
  if [ -n "$$line" ]; then echo "PASS: the fix stage stopped on the bad input $(1): $$line"; \
  else echo "FAIL: the fix stage stopped on the bad input $(1) without the message '$$message'"; \
    tail -n 5 $(FIX_GUARDS)/$(1).log; exit 1; fi
.PHONY: counters-fix-guards
counters-fix-guards:
	@test -f $(ECO_RESULTS)/5_2_eco_repair.spef || { echo "no repair stage parasitics; run make counters-fix first"; exit 1; }
	$(call fix_guard,port,spoiled,)
	$(call fix_guard,resized,spoiled,)
	$(call fix_guard,timing,plain,TCAM_SDC=$(CURDIR)/eco/fix_guards.sdc)

# The hand-off views of the ECO's final layout and the Liberty comparison, after make counters-signoff
.PHONY: counters-handoff
counters-handoff:
	$(MAKE) handoff HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_GDS=$(ECO_RESULTS)/6_final.gds HANDOFF_PARASITICS=build/signoff/tcam_stage_counters/parasitics
	$(MAKE) liberty-compare HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb

# The worst paths through the counters at one corner, from the sign-off parasitics
COUNTERS_SPEF ?= build/signoff/tcam_stage_counters/parasitics/$(if $(filter fast,$(CORNER)),FF,SS).spef
.PHONY: counters-paths
counters-paths:
	mkdir -p build/signoff
	env FLOW_HOME=$(FLOW_HOME) TCAM_CORNER=$(CORNER) TCAM_ODB=$(ECO_RESULTS)/6_final.odb TCAM_SDC=constraints/tcam_stage.func.sdc \
	  TCAM_SPEF=$(COUNTERS_SPEF) TCAM_PATHS_REPORT=build/signoff/counters_paths_$(CORNER).txt \
	  openroad -threads 4 -exit eco/paths.tcl

# Hold at FF from input pins where the ECO's repair stage put a hold cell, on release 1.2's layout
# and on the ECO's, each with its sign-off parasitics
PORT_HOLD_PINS := hdr_in_data[0] hdr_in_data[104] hdr_in_data[113] hdr_in_data[210] hdr_in_data[239] hdr_in_data[1]
.PHONY: counters-port-hold
# Database, sign-off configuration whose FF parasitics it takes, and the name of the report
port_hold_session = env FLOW_HOME=$(FLOW_HOME) TCAM_ODB=$(1) TCAM_SDC=constraints/tcam_stage.func.sdc TCAM_SPEF=build/signoff/$(2)/parasitics/FF.spef \
  TCAM_PORTS='$(PORT_HOLD_PINS)' TCAM_HOLD_REPORT=build/signoff/port_hold_$(3).txt openroad -threads 4 -exit eco/port_hold.tcl
counters-port-hold:
	mkdir -p build/signoff
	$(call port_hold_session,$(RESULTS)/6_final.odb,tcam_stage,release)
	$(call port_hold_session,$(ECO_RESULTS)/6_final.odb,tcam_stage_counters,counters)
	paste build/signoff/port_hold_release.txt build/signoff/port_hold_counters.txt

counters-check-final:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_final_counters FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(ECO_RESULTS)/6_final.odb

counters-cells:
	$(FLOW) FLOW_VARIANT=counters run RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count_final ODB_FILE=6_final.odb SLVT_LIMIT=25

# TRIAL SYNTHESIS
# Each slice count builds from its own copy of the package, four threads each
SLICE_COUNTS := 16 20 24

trial-synth: $(foreach slices,$(SLICE_COUNTS),trial-$(slices))
	@for slices in $(SLICE_COUNTS); do cat build/trial/$$slices/cells.txt; done

trial-%:
	mkdir -p build/trial/$*
	sed 's/localparam int SLICES = [0-9]*;/localparam int SLICES = $*;/' rtl/tcam_pkg.sv > build/trial/$*/tcam_pkg.sv
	$(ORFS) WORK_HOME=$(CURDIR)/build/trial/$* NUM_CORES=4 DONT_USE_CELLS='$(SYNTH_DONT_USE)' RTL_PACKAGE=$(CURDIR)/build/trial/$*/tcam_pkg.sv do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) WORK_HOME=$(CURDIR)/build/trial/$* NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/scripts/cell_count.tcl RUN_LOG_NAME_STEM=cell_count ODB_FILE=1_synth.odb LABEL="SLICES=$*" run | grep '^SLICES=' > build/trial/$*/cells.txt

clean:
	rm -rf $(WORK) build/trial
