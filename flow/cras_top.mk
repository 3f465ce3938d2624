TOP_BUILD   ?= build/cras_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_VIEWS   := $(TOP_BUILD)/tile
# The tile views that the top's flow reads from synthesis on: the tile's final
# views. CI has only the placed tile, so it passes TOP_TILE_VIEWS=$(TOP_VIEWS),
# the views written here from the placed database.
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
ifeq ($(TOP_TILE_VIEWS),$(TOP_VIEWS))
TOP_TILE_VIEWS_DONE := $(TOP_BUILD)/views.done
else
TOP_TILE_VIEWS_DONE := $(TILE_BUILD)/views.done
endif
TOP_CONFIG  := flow/cras_top/config.mk
# The top's detailed route takes about 20 GB at four threads and most of the
# run; it gets eight, fixed, so that runs repeat.
TOP_NUM_CORES := 8

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin, and synthesis maps to LVT alone.
TOP_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The scan stitching's lockup latches stay DLLx1: the resizer may not swap them.
TOP_DONT_USE       += DLL*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R

# The flow's own goals in one recipe depend on each other's files but not in
# its makefile, so it always runs them one at a time, also under make -j.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) CRAS_TILE_VIEWS=$(CURDIR)/$(TOP_TILE_VIEWS) \
  RESULTS_DIR=$(CURDIR)/$(TOP_RESULTS) LOG_DIR=$(CURDIR)/$(TOP_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(TOP_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(TOP_BUILD)/objects \
  NUM_CORES=$(TOP_NUM_CORES)

# Settings of some stages of the top's config.mk, by its section comments.
top_config_section = awk '/^\# [A-Z ]+$$/ { keep = index("$(1)", $$2) > 0 } keep' $(TOP_CONFIG)

# NETLIST
# Yosys alone, with the tile as a black box: what the early sign-off reads.
$(TOP_BUILD)/netlist.inputs: FORCE
	$(call content_stamp, cat rtl/*.sv constraints/cras_top_flow.sdc; \
	  $(call top_config_section,DESIGN MACROS CORNERS SYNTHESIS); echo '$(TOP_SYNTH_DONT_USE)')

$(TOP_BUILD)/netlist.done: $(TOP_BUILD)/netlist.inputs
	@test -f rtl/cras_top.sv || { echo "no rtl/cras_top.sv"; exit 1; }
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys
	@touch $@

# TILE VIEWS
# The tile's abstract and one timing view a corner from its placed database,
# each corner in a session of its own.
TOP_TILE_ODB ?= $(TILE_RESULTS)/3_place.odb
TOP_TILE_SDC ?= constraints/cras_tile_flow.sdc

$(TOP_BUILD)/views.done: $(TILE_BUILD)/place.done flow/cras_top/tile_views.tcl $(TOP_TILE_SDC)
	@mkdir -p $(TOP_VIEWS)
	for corner in slow fast typ; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cras_top/tile_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    LOG_DIR=$(CURDIR)/$(TOP_VIEWS) CORNERS=$$corner 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
	    CRAS_TILE_ODB=$(CURDIR)/$(TOP_TILE_ODB) CRAS_TILE_SDC=$(CURDIR)/$(TOP_TILE_SDC) \
	    CRAS_VIEWS=$(CURDIR)/$(TOP_VIEWS) > /dev/null || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# SYNTHESIS
# The database step links the netlist against the tile's abstract.
$(TOP_BUILD)/synth.done: $(TOP_BUILD)/netlist.done $(TOP_TILE_VIEWS_DONE)
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-1_synth
	@touch $@

# FLOORPLAN
$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/netlist.inputs FORCE | $(TOP_TILE_VIEWS_DONE)
	$(call content_stamp, cat $< flow/cras_top/geometry.tcl flow/cras_top/outline.tcl flow/cras_top/macros.tcl \
	  flow/cras_top/pins.tcl flow/cras_top/pdn.tcl $(TOP_TILE_VIEWS)/cras_tile.lef; \
	  $(call top_config_section,DESIGN HARDENED MACROS CORNERS FLOORPLAN))

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.inputs $(TOP_BUILD)/synth.done
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan
	@touch $@

# PIN PLACEMENT
# Global placement without the pins, scan stitching, then the pins: enough for
# the floorplan check.
$(TOP_BUILD)/pins.inputs: $(TOP_BUILD)/floorplan.inputs FORCE
	$(call content_stamp, cat $< flow/cras_top/scan_stitch.tcl flow/cras_top/scan_lockup.tcl flow/cras_top/repair_place.tcl; \
	  $(call top_config_section,PLACEMENT))

$(TOP_BUILD)/pins.done: $(TOP_BUILD)/pins.inputs $(TOP_BUILD)/floorplan.done
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop
	@touch $@

# PLACEMENT
$(TOP_BUILD)/place.done: $(TOP_BUILD)/pins.done
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

# PLACEMENT REPORT
# Slack at SS with placement parasitics, the stall and broadcast paths, and
# the global router's congestion.
$(TOP_BUILD)/report.done: $(TOP_BUILD)/place.done flow/cras_top/report_place.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cras_top/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  CORNERS=slow CRAS_TOP_ODB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb \
	  CRAS_TOP_SDC=$(CURDIR)/$(TOP_RESULTS)/3_place.sdc CRAS_TOP_REPORTS=$(CURDIR)/$(TOP_BUILD)/reports
	@touch $@

# CLOCK TREE
# From the tree on the top reads the tile's final views and GDS.
TOP_FINAL_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_BACK_ORFS = $(TOP_ORFS) CRAS_TILE_VIEWS=$(CURDIR)/$(TOP_FINAL_TILE_VIEWS) \
  CRAS_TILE_GDS=$(CURDIR)/$(TILE_RESULTS)/6_final.gds \
  CRAS_TILE_INSERTION_PS=$$(awk '/views: slow/ { print $$7 }' $(TILE_BUILD)/reports/views_summary.txt)

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/pins.inputs FORCE
	$(call content_stamp, cat $< flow/cras_top/pre_cts.tcl flow/cras_top/post_cts.tcl flow/cras_top/report_timing.tcl \
	  flow/cras_top/repair_place.tcl flow/scripts/clone_clock_gates.tcl flow/scripts/early_flags.tcl flow/cras_top/flag_place.tcl \
	  flow/cras_top/clock_structure.tcl flow/cras_top/clock_pads.tcl flow/cras_top/layer_rc_estimate.tcl \
	  flow/cras_top/scan_order.tcl flow/scripts/scan_order.tcl flow/scripts/hold_margins.tcl \
	  constraints/cras_top_flow.sdc; \
	  cat $(TOP_FINAL_TILE_VIEWS)/cras_tile_slow.lib $(TOP_FINAL_TILE_VIEWS)/cras_tile_fast.lib 2> /dev/null; \
	  $(call top_config_section,PLACEMENT CLOCK TREE))

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.inputs $(TOP_BUILD)/place.done $(TILE_BUILD)/views.done
	$(TOP_BACK_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-cts
	@grep -h 'FLW-094[1-4]' $(TOP_BUILD)/logs/4_1_cts.log | tee $(TOP_BUILD)/reports/cts_summary.txt
	@touch $@

# GLOBAL ROUTE
# The detailed route follows only if this shows no overflow and timing nearly
# met. With the extraction rules' layer RC (layer_rc_estimate.tcl) the
# estimate read route 3's stall loop within 5% of extraction and its worst
# paths within about 22 ps either way (run record Global-route parasitics
# against extraction). On the scripted clock structure the global route reads
# setup -23.1 to -29.7 ps at SS, on register paths inside the head whose
# launch and capture sit on different leaves, and hold -7.9 to -12.7 ps at FF
# (run record Top clock tree 7). Clean runs gained 11 to 45 ps of setup from
# the global route to sign-off, and the ECO stage mends hold of a few ps, so
# the floors are -40 ps of setup and -20 ps of hold.
TOP_GRT_SETUP_FLOOR := -40
TOP_GRT_HOLD_FLOOR  := -20

$(TOP_BUILD)/grt.inputs: $(TOP_BUILD)/cts.inputs FORCE
	$(call content_stamp, cat $< flow/cras_top/post_grt.tcl flow/cras_top/clock_slew_grt.tcl flow/scripts/pre_grt.tcl flow/cras_top/pre_grt.tcl flow/scripts/hold_margins.tcl; $(call top_config_section,ROUTING))

# The global route also loads the typical corner, at which clock_slew_grt.tcl
# judges the clock-pin slew.
$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.inputs $(TOP_BUILD)/cts.done
	$(TOP_BACK_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' CORNERS='slow fast typ' \
	  'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(CURDIR)/$(TOP_FINAL_TILE_VIEWS)/cras_tile_typ.lib' do-grt
	@grep -h 'FLW-094[34]' $(TOP_BUILD)/logs/5_1_grt.log | tee $(TOP_BUILD)/reports/grt_summary.txt
	@awk '/FLW-0943/ { for (i = 1; i <= NF; i++) { if ($$i == "setup") setup = $$(i + 2); if ($$i == "hold") hold = $$(i + 2) } } \
	  END { if (setup == "" || setup < $(TOP_GRT_SETUP_FLOOR) || hold < $(TOP_GRT_HOLD_FLOOR)) { \
	    printf "global route: setup %s ps, hold %s ps, floors $(TOP_GRT_SETUP_FLOOR) and $(TOP_GRT_HOLD_FLOOR) ps\n", setup, hold; exit 1 } }' \
	  $(TOP_BUILD)/reports/grt_summary.txt
	@touch $@

# DETAILED ROUTE
$(TOP_BUILD)/route.done: $(TOP_BUILD)/grt.done
	$(TOP_BACK_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h 'Number of violations' $(TOP_BUILD)/logs/5_2_route.log | tail -1 | tee $(TOP_BUILD)/reports/route_summary.txt
	@touch $@

# ECO
# Threshold swaps on the routed database against parasitics extracted from
# its routing. The stage reads the router's own result and writes 5_route.odb
# again, ahead of the final stage, so that it reruns from the same start.
# Two sessions of one corner each first time the endpoints near failing as
# sign-off does (eco_reference.tcl), side by side; the swaps then hold each
# endpoint to its margin as those sessions read it.
$(TOP_BUILD)/eco.inputs: $(TOP_BUILD)/grt.inputs FORCE
	$(call content_stamp, cat $< flow/cras_top/eco.tcl flow/cras_top/eco_reference.tcl flow/scripts/via_corners.tcl; $(call top_config_section,ECO))

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.inputs $(TOP_BUILD)/route.done
	rm -f $(TOP_RESULTS)/5_4_eco_reference_slow.txt $(TOP_RESULTS)/5_4_eco_reference_fast.txt
	for corner in slow fast; do \
	  $(TOP_BACK_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/cras_top/eco_reference.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_reference_$$corner CORNERS=$$corner > /dev/null & \
	done; status=0; for job in 1 2; do wait -n || status=1; done; \
	for corner in slow fast; do grep -h 'FLW-0967' $(TOP_BUILD)/logs/5_4_eco_reference_$$corner.log \
	  || { tail -20 $(TOP_BUILD)/logs/5_4_eco_reference_$$corner.log; status=1; }; done; exit $$status
	$(TOP_BACK_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/cras_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep -h 'FLW-096' $(TOP_BUILD)/logs/5_4_eco.log | tee $(TOP_BUILD)/reports/eco_summary.txt
	@touch $@

.PHONY: top-eco
top-eco: $(TOP_BUILD)/eco.done

HELP_TARGETS += top-eco

# FINISH
# The final report's port budgets count from the reference registers that the
# tree stage wrote into the SDC, one for both corners. Two sessions of one
# corner each then read the SDC again on 6_final and time the ports as
# sign-off does (final_reference.tcl, FLW-0914).
$(TOP_BUILD)/final.inputs: $(TOP_BUILD)/eco.inputs FORCE
	$(call content_stamp, cat $< flow/cras_top/layer_rc.tcl flow/cras_top/post_final_report.tcl flow/scripts/final_reference.tcl; \
	  cat $(TILE_RESULTS)/6_final.gds 2> /dev/null | sha256sum; $(call top_config_section,FINISH))

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.inputs $(TOP_BUILD)/eco.done
	$(TOP_BACK_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-finish
	$(TOP_BACK_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-gds
	@grep -h 'FLW-094[34]' $(TOP_BUILD)/logs/6_report.log | tee $(TOP_BUILD)/reports/final_summary.txt
	for corner in slow fast; do \
	  $(TOP_BACK_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_reference.tcl \
	    RUN_LOG_NAME_STEM=6_final_reference_$$corner CORNERS=$$corner > /dev/null & \
	done; status=0; for job in 1 2; do wait -n || status=1; done; \
	for corner in slow fast; do \
	  grep -h 'FLW-0914' $(TOP_BUILD)/logs/6_final_reference_$$corner.log >> $(TOP_BUILD)/reports/final_summary.txt \
	    || { tail -20 $(TOP_BUILD)/logs/6_final_reference_$$corner.log; status=1; }; \
	done; grep -h 'FLW-0914' $(TOP_BUILD)/reports/final_summary.txt; exit $$status
	@test -s $(TOP_RESULTS)/6_final.odb && test -s $(TOP_RESULTS)/6_final.gds
	openroad -python -no_splash -exit scripts/hold_classes.py $(TOP_RESULTS)/6_final.odb > $(TOP_BUILD)/reports/hold_classes.txt
	@grep -v '^FIGURE' $(TOP_BUILD)/reports/hold_classes.txt
	@touch $@

# VIEWS
# The top's abstract and one timing view a corner, each in a session of its own.
TOP_OUT_VIEWS := $(TOP_BUILD)/views

$(TOP_BUILD)/out_views.done: $(TOP_BUILD)/final.done flow/cras_top/views.tcl
	@mkdir -p $(TOP_OUT_VIEWS)
	for corner in slow typ fast; do \
	  $(TOP_BACK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cras_top/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(CURDIR)/$(TOP_FINAL_TILE_VIEWS)/cras_tile_typ.lib' \
	    CRAS_TOP_VIEWS=$(CURDIR)/$(TOP_OUT_VIEWS) > /dev/null \
	    || { tail -20 $(TOP_BUILD)/logs/7_views_$$corner.log; exit 1; }; \
	  grep -h 'FLW-0932' $(TOP_BUILD)/logs/7_views_$$corner.log; \
	done | tee $(TOP_BUILD)/reports/views_summary.txt
	@touch $@

# SIGN-OFF
# The whole run on the final database and GDS, with the tile as a hardened
# block. Its views and GDS are read from the tile's hand-off folder (HANDOFF in
# signoff.mk, which also makes that folder a prerequisite), so that the tile
# set judged here is the one handed over.
# signoff.ran is made once the run has ended, whatever its verdict, so that
# the own checks read its parasitics even when one of its checks failed;
# signoff.done only when the run passed.
$(TOP_BUILD)/signoff.ran: $(TOP_BUILD)/final.done
	status=0; $(SIGNOFF) run signoff/cras_top.toml --out $(TOP_BUILD)/signoff -j $(TOP_NUM_CORES) --record \
	  -D tile_views=$(HANDOFF)/cras_tile -D tile_gds=$(HANDOFF)/cras_tile/cras_tile.gds || status=$$?; \
	  echo $$status > $(TOP_BUILD)/signoff.status
	@touch $@

$(TOP_BUILD)/signoff.done: $(TOP_BUILD)/signoff.ran
	@status=$$(cat $(TOP_BUILD)/signoff.status); \
	  test "$$status" = 0 || { echo "cras_top: the sign-off run exited with $$status"; exit 1; }
	@touch $@

.PHONY: top-cts top-grt top-route top-final top-out-views top-signoff
top-cts: $(TOP_BUILD)/cts.done
top-grt: $(TOP_BUILD)/grt.done
top-route: $(TOP_BUILD)/route.done
top-final: $(TOP_BUILD)/final.done
top-out-views: $(TOP_BUILD)/out_views.done
top-signoff: $(TOP_BUILD)/signoff.done

HELP_TARGETS += top-cts top-grt top-route top-final top-out-views top-signoff

# POWER BREAKDOWN
# Power of the final database at the typical corner, by group and by unit, on
# the activity of the sustained workload that the top's sign-off run derived
# from the final netlist. It reads what the build holds and builds nothing, so
# run it after top-signoff.
TOP_POWER_ODB      ?= $(TOP_RESULTS)/6_final.odb
TOP_POWER_SPEF     ?= $(TOP_RESULTS)/6_final.spef
TOP_POWER_SDC      ?= $(TOP_RESULTS)/6_final.sdc
TOP_POWER_ACTIVITY ?= $(TOP_BUILD)/signoff/activity/activity.tcl
TOP_POWER_MIN_ANNOTATED_PCT ?= 95

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(TOP_BUILD)/reports
	rm -f $(TOP_BUILD)/reports/power_breakdown.txt
	$(TOP_BACK_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/power_breakdown.tcl RUN_LOG_NAME_STEM=8_power_breakdown \
	  CORNERS=typ 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(abspath $(TOP_FINAL_TILE_VIEWS))/cras_tile_typ.lib' \
	  CRAS_POWER_ODB=$(abspath $(TOP_POWER_ODB)) CRAS_POWER_SPEF=$(abspath $(TOP_POWER_SPEF)) \
	  CRAS_POWER_SDC=$(abspath $(TOP_POWER_SDC)) CRAS_POWER_ACTIVITY=$(abspath $(TOP_POWER_ACTIVITY)) \
	  CRAS_POWER_MIN_ANNOTATED_PCT=$(TOP_POWER_MIN_ANNOTATED_PCT) \
	  CRAS_POWER_REPORT=$(abspath $(TOP_BUILD))/reports/power_breakdown.txt \
	  CRAS_POWER_INSTANCES=$(abspath $(TOP_BUILD))/reports/power_instances.tsv > /dev/null \
	  || { tail -20 $(TOP_BUILD)/logs/8_power_breakdown.log; exit 1; }
	@grep -h 'FLW-0985' $(TOP_BUILD)/logs/8_power_breakdown.log
	@test -s $(TOP_BUILD)/reports/power_breakdown.txt
	@cat $(TOP_BUILD)/reports/power_breakdown.txt

HELP_TARGETS += power-breakdown

# POWER SOURCES
# The bumps follow the outline, so they are written again after any change of it.
signoff/cras_top.sources.toml: $(TOP_BUILD)/floorplan.done flow/cras_top/power_sources.py
	openroad -python -no_splash -exit flow/cras_top/power_sources.py $(TOP_RESULTS)/2_floorplan.odb $@

# EARLY SIGN-OFF
$(TOP_BUILD)/early.done: $(TOP_BUILD)/netlist.done $(TOP_BUILD)/views.done signoff/cras_top.toml signoff/cras_top.limits.toml \
  constraints/cras_top_func.sdc constraints/cras_top_shift.sdc design.json
	$(SIGNOFF) run signoff/cras_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_BUILD)/early \
	  -D tile_views=$(TOP_VIEWS)
	@touch $@

# FLOORPLAN CHECK
# The placed tile and the top with its pins placed, against the floorplan and
# scan targets.
.PHONY: floorplan-check
floorplan-check: $(TILE_BUILD)/place.done $(TOP_BUILD)/pins.done
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --tile $(TILE_RESULTS)/3_place.odb --top $(TOP_RESULTS)/3_2_place_iop.odb

.PHONY: top-netlist top-views top-synth top-floorplan top-pins top-place top-report top-early top-sources top-clean
top-netlist: $(TOP_BUILD)/netlist.done
top-views: $(TOP_BUILD)/views.done
top-synth: $(TOP_BUILD)/synth.done
top-floorplan: $(TOP_BUILD)/floorplan.done
top-pins: $(TOP_BUILD)/pins.done
top-place: $(TOP_BUILD)/place.done
top-report: $(TOP_BUILD)/report.done
top-early: $(TOP_BUILD)/early.done
top-sources: signoff/cras_top.sources.toml
top-clean:
	rm -rf $(TOP_BUILD)

HELP_TARGETS += top-netlist top-views top-synth top-floorplan top-pins top-place top-report top-early top-sources \
  top-clean floorplan-check

# CONTINUOUS INTEGRATION
# Each step logs to build/ci. The benches with their mutants and the top's
# netlist run beside the tile's placement. The steps after it run one at a
# time, since each make run renews the tile's content stamps. The sign-off
# runs take four cores each: with all of them, one run's mutant bench once
# failed to start ("Text file busy" on its own script).
CI_LOGS := build/ci
CI_STEPS := scan-trace tile-bench top-bench tile-place tile-views tile-early top-early floorplan-check

.PHONY: ci
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@step() { \
	  name=$$1; shift; start=$$(date +%s); \
	  if "$$@" > $(CI_LOGS)/$$name.log 2>&1; then result=passed; else result=failed; fi; \
	  echo $$result > $(CI_LOGS)/$$name.result; \
	  echo "$$result: $$name in $$(( $$(date +%s) - start )) s"; \
	  if [ $$result = failed ]; then tail -25 $(CI_LOGS)/$$name.log | sed 's/^/  /'; fi; \
	}; \
	{ step tile-bench $(SIGNOFF) run signoff/cras_tile.toml --only lock,design,bench,mutants,coverage -j 4; \
	  step top-bench $(SIGNOFF) run signoff/cras_top.toml --only lock,design,bench,mutants,coverage -j 4; } & \
	$(MAKE) --no-print-directory top-netlist > $(CI_LOGS)/top-netlist.log 2>&1 & \
	netlist=$$!; \
	step scan-trace bash tests/scan_trace/run.sh; \
	step tile-place $(MAKE) --no-print-directory tile-place; \
	wait $$netlist || true; \
	step tile-views $(MAKE) --no-print-directory top-views; \
	step tile-early $(MAKE) --no-print-directory tile-early; \
	step top-early $(MAKE) --no-print-directory top-early; \
	step floorplan-check $(MAKE) --no-print-directory floorplan-check TOP_TILE_VIEWS=$(TOP_VIEWS); \
	wait; \
	passed=$$(grep -lx passed $(CI_LOGS)/*.result | wc -l); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

HELP_TARGETS += ci
