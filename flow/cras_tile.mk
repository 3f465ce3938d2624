TILE_BUILD   ?= build/cras_tile
TILE_RESULTS := $(TILE_BUILD)/results
TILE_RTL     := rtl/cras_pkg.sv rtl/cras_clock_gate.sv \
                $(sort $(wildcard rtl/cras_tile*.sv))
TILE_CONFIG  := flow/cras_tile/config.mk

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# Synthesis maps flops to DFFHQN (DFFHQx4 has no scan twin) and uses no SLVT,
# scan flops or clock gates of its own. After it, the resizer may size the
# scan flops and clock gates.
TILE_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) SDF* ICG* *_ASAP7_75t_SL

# The flow's own goals in one recipe depend on each other's files but not in
# its makefile, so it always runs them one at a time, also under make -j.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) CRAS_ROOT=$(CURDIR) TILE_RTL="$(TILE_RTL)" \
  RESULTS_DIR=$(CURDIR)/$(TILE_RESULTS) LOG_DIR=$(CURDIR)/$(TILE_BUILD)/logs \
  REPORTS_DIR=$(CURDIR)/$(TILE_BUILD)/reports OBJECTS_DIR=$(CURDIR)/$(TILE_BUILD)/objects \
  NUM_CORES=$(NUM_CORES)

# Settings of one stage of the tile's config.mk, by its section comments.
tile_config_section = awk '/^\# [A-Z]+$$/ { keep = index("$(1)", $$2) > 0 } keep' $(TILE_CONFIG)

# SYNTHESIS
$(TILE_BUILD)/synth.inputs: FORCE
	$(call content_stamp, cat $(TILE_RTL) constraints/cras_tile_flow.sdc flow/scripts/scan_swap.tcl; \
	  $(call tile_config_section,DESIGN LIBRARIES SYNTHESIS); echo '$(TILE_RTL) $(TILE_SYNTH_DONT_USE)')

$(TILE_BUILD)/synth.done: $(TILE_BUILD)/synth.inputs
	@test -f $(filter %/cras_tile.sv,$(TILE_RTL)) || { echo "no cras_tile.sv in the RTL list"; exit 1; }
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	@awk '$$NF ~ /_ASAP7_75t_/ { cells += $$1; if ($$NF ~ /^BUF/) buffers += $$1; if ($$NF ~ /^(DFF|SDF)/) flops += $$1 } \
	  /Chip area for module/ { area = $$NF } \
	  END { printf "synthesized: %d cells, %d without buffers, %d flops, %.1f um2\n", cells, cells - buffers, flops, area }' \
	  $(TILE_BUILD)/reports/synth_stat.txt | tee $(TILE_BUILD)/reports/synth_cells.txt
	@touch $@

# FLOORPLAN
$(TILE_BUILD)/floorplan.inputs: $(TILE_BUILD)/synth.inputs FORCE
	$(call content_stamp, cat $< flow/cras_tile/outline.tcl flow/cras_tile/pins.tcl flow/cras_tile/pdn.tcl \
	  flow/cras_tile/check_supply.tcl; \
	  $(call tile_config_section,DESIGN LIBRARIES FLOORPLAN); echo '$(TILE_DONT_USE)')

$(TILE_BUILD)/floorplan.done: $(TILE_BUILD)/floorplan.inputs | $(TILE_BUILD)/synth.done
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cras_tile/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan
	@touch $@

# PLACEMENT
$(TILE_BUILD)/place.inputs: $(TILE_BUILD)/floorplan.inputs FORCE
	$(call content_stamp, cat $< flow/scripts/scan_stitch.tcl flow/cras_tile/repair_place.tcl flow/scripts/connect_supplies.tcl; \
	  $(call tile_config_section,DESIGN LIBRARIES FLOORPLAN PLACEMENT); echo '$(TILE_DONT_USE)')

$(TILE_BUILD)/place.done: $(TILE_BUILD)/place.inputs | $(TILE_BUILD)/floorplan.done
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-place
	@awk -F'|' '/^ *[0-9]+ \| +[0-9.]+ \|/ { overflow = $$2 } /GPL-1005/ { count = split($$0, words, " "); congestion = words[count] } \
	  END { printf "global placement: overflow %.4f, weighted congestion %s\n", overflow, congestion }' \
	  $(TILE_BUILD)/logs/3_3_place_gp.log | tee $(TILE_BUILD)/reports/place_overflow.txt
	@touch $@

# The placed database against its constraints; fails on an unmatched name,
# an unconstrained endpoint, an illegal placement or macro, or an open supply.
$(TILE_BUILD)/check.inputs: $(TILE_BUILD)/place.inputs FORCE
	$(call content_stamp, cat $< flow/scripts/check_placed.tcl)

$(TILE_BUILD)/check.done: $(TILE_BUILD)/check.inputs | $(TILE_BUILD)/place.done
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=3_check CHECK_ODB=$(CURDIR)/$(TILE_RESULTS)/3_place.odb
	@touch $@

# EARLY SIGN-OFF
$(TILE_BUILD)/early.inputs: $(TILE_BUILD)/check.inputs FORCE
	$(call content_stamp, cat $< signoff/cras_tile.toml signoff/cras_tile.limits.toml designs/cras_tile.json \
	  constraints/cras_tile_func.sdc constraints/cras_tile_shift.sdc)

$(TILE_BUILD)/early.done: $(TILE_BUILD)/early.inputs | $(TILE_BUILD)/check.done
	$(SIGNOFF) run signoff/cras_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(TILE_BUILD)/early
	@touch $@

# CLOCK TREE
$(TILE_BUILD)/cts.inputs: $(TILE_BUILD)/place.inputs FORCE
	$(call content_stamp, cat $< flow/cras_tile/pre_cts.tcl flow/cras_tile/post_cts.tcl flow/cras_tile/gate_enables.tcl \
	  flow/scripts/clone_clock_gates.tcl flow/scripts/early_flags.tcl \
	  flow/cras_tile/port_buffers.tcl flow/cras_tile/report_timing.tcl flow/scripts/scan_order.tcl \
	  flow/scripts/hold_margins.tcl constraints/cras_tile_flow.sdc; $(call tile_config_section,DESIGN LIBRARIES FLOORPLAN PLACEMENT CTS); \
	  echo '$(TILE_DONT_USE)')

$(TILE_BUILD)/cts.done: $(TILE_BUILD)/cts.inputs | $(TILE_BUILD)/check.done
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-cts
	@grep -h 'FLW-092[12]' $(TILE_BUILD)/logs/4_1_cts.log | tee $(TILE_BUILD)/reports/cts_summary.txt
	@touch $@

# GLOBAL ROUTE
# The detailed route starts only from a global route without overflow (the
# router fails on one) and with setup and hold nearly met.
TILE_GRT_SETUP_FLOOR := -25
TILE_GRT_HOLD_FLOOR  := -5

$(TILE_BUILD)/grt.inputs: $(TILE_BUILD)/cts.inputs FORCE
	$(call content_stamp, cat $< flow/cras_tile/post_grt.tcl flow/scripts/pre_grt.tcl; \
	  $(call tile_config_section,DESIGN LIBRARIES FLOORPLAN PLACEMENT CTS ROUTING); echo '$(TILE_DONT_USE)')

$(TILE_BUILD)/grt.done: $(TILE_BUILD)/grt.inputs | $(TILE_BUILD)/cts.done
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-grt
	@grep -h 'FLW-092[12]' $(TILE_BUILD)/logs/5_1_grt.log | tee $(TILE_BUILD)/reports/grt_summary.txt
	@awk '/FLW-0921/ { for (i = 1; i <= NF; i++) { if ($$i == "setup") setup = $$(i + 2); if ($$i == "hold") hold = $$(i + 2) } } \
	  END { if (setup == "" || setup < $(TILE_GRT_SETUP_FLOOR) || hold < $(TILE_GRT_HOLD_FLOOR)) { \
	    printf "global route: setup %s ps, hold %s ps, floors $(TILE_GRT_SETUP_FLOOR) and $(TILE_GRT_HOLD_FLOOR) ps\n", setup, hold; exit 1 } }' \
	  $(TILE_BUILD)/reports/grt_summary.txt
	@touch $@

# DETAILED ROUTE
$(TILE_BUILD)/route.inputs: $(TILE_BUILD)/grt.inputs FORCE
	$(call content_stamp, cat $<)

$(TILE_BUILD)/route.done: $(TILE_BUILD)/route.inputs | $(TILE_BUILD)/grt.done
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h 'Number of violations' $(TILE_BUILD)/logs/5_2_route.log | tail -1 | tee $(TILE_BUILD)/reports/route_summary.txt
	@touch $@

# ECO
# Threshold swaps on the routed database. The stage reads the router's own
# result and writes 5_route.odb again, ahead of the final stage, so that the
# final database, its GDS, parasitics, netlist and views carry the ECO under
# their usual names.
$(TILE_BUILD)/eco.inputs: $(TILE_BUILD)/route.inputs FORCE
	$(call content_stamp, cat $< flow/cras_tile/eco.tcl flow/scripts/via_corners.tcl)

$(TILE_BUILD)/eco.done: $(TILE_BUILD)/eco.inputs | $(TILE_BUILD)/route.done
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/cras_tile/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep -h 'FLW-09\(41\|93\|94\)' $(TILE_BUILD)/logs/5_4_eco.log | tee $(TILE_BUILD)/reports/eco_summary.txt
	@touch $@

# FINISH
# Fill, the final report with parasitics by corner, the final database and
# its GDS. The final report's port budgets count from the reference register
# that the tree stage wrote into the SDC, so two sessions of one corner each
# read the SDC again on 6_final and time the ports as sign-off does
# (final_reference.tcl, FLW-0914).
$(TILE_BUILD)/final.inputs: $(TILE_BUILD)/eco.inputs FORCE
	$(call content_stamp, cat $< flow/cras_tile/pre_final_report.tcl flow/cras_tile/post_final_report.tcl \
	  flow/scripts/final_reference.tcl; $(call tile_config_section,FINISH))

$(TILE_BUILD)/final.done: $(TILE_BUILD)/final.inputs | $(TILE_BUILD)/eco.done
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-finish
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-gds
	@grep -h 'FLW-092[12]' $(TILE_BUILD)/logs/6_report.log | tee $(TILE_BUILD)/reports/final_summary.txt
	for corner in slow fast; do \
	  $(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_reference.tcl \
	    RUN_LOG_NAME_STEM=6_final_reference_$$corner CORNERS=$$corner > /dev/null & \
	done; status=0; for job in 1 2; do wait -n || status=1; done; \
	for corner in slow fast; do \
	  grep -h 'FLW-0914' $(TILE_BUILD)/logs/6_final_reference_$$corner.log >> $(TILE_BUILD)/reports/final_summary.txt \
	    || { tail -20 $(TILE_BUILD)/logs/6_final_reference_$$corner.log; status=1; }; \
	done; grep -h 'FLW-0914' $(TILE_BUILD)/reports/final_summary.txt; exit $$status
	@test -s $(TILE_RESULTS)/6_final.odb && test -s $(TILE_RESULTS)/6_final.gds
	@touch $@

# VIEWS
# The abstract and one timing view a corner, each corner in a session of its
# own, for the top.
TILE_VIEWS := $(TILE_BUILD)/views

$(TILE_BUILD)/views.inputs: $(TILE_BUILD)/final.inputs FORCE
	$(call content_stamp, cat $< flow/cras_tile/views.tcl)

$(TILE_BUILD)/views.done: $(TILE_BUILD)/views.inputs | $(TILE_BUILD)/final.done
	@mkdir -p $(TILE_VIEWS)
	for corner in slow typ fast; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cras_tile/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES)' TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) > /dev/null \
	    || { tail -20 $(TILE_BUILD)/logs/7_views_$$corner.log; exit 1; }; \
	  grep -h 'FLW-093' $(TILE_BUILD)/logs/7_views_$$corner.log; \
	done | tee $(TILE_BUILD)/reports/views_summary.txt
	@touch $@

# SIGN-OFF
# The whole run on the final database and GDS.
# signoff.ran is made once the run has ended, whatever its verdict, so that
# the own checks read its parasitics even when one of its checks failed;
# signoff.done only when the run passed.
$(TILE_BUILD)/signoff.ran: $(TILE_BUILD)/final.done
	status=0; $(SIGNOFF) run signoff/cras_tile.toml --out $(TILE_BUILD)/signoff -j $(NUM_CORES) --record \
	  || status=$$?; echo $$status > $(TILE_BUILD)/signoff.status
	@touch $@

$(TILE_BUILD)/signoff.done: $(TILE_BUILD)/signoff.ran
	@status=$$(cat $(TILE_BUILD)/signoff.status); \
	  test "$$status" = 0 || { echo "cras_tile: the sign-off run exited with $$status"; exit 1; }
	@touch $@

.PHONY: tile-route tile-eco tile-final tile-views tile-signoff
tile-route: $(TILE_BUILD)/route.done
tile-eco: $(TILE_BUILD)/eco.done
tile-final: $(TILE_BUILD)/final.done
tile-views: $(TILE_BUILD)/views.done
tile-signoff: $(TILE_BUILD)/signoff.done

HELP_TARGETS += tile-route tile-eco tile-final tile-views tile-signoff

.PHONY: tile-synth tile-floorplan tile-place tile-early tile-ci tile-clean
tile-synth: $(TILE_BUILD)/synth.done
tile-floorplan: $(TILE_BUILD)/floorplan.done
tile-place: $(TILE_BUILD)/check.done
tile-early: $(TILE_BUILD)/early.done
tile-ci: tile-place tile-early
tile-clean:
	rm -rf $(TILE_BUILD)

HELP_TARGETS += tile-synth tile-floorplan tile-place tile-early tile-ci tile-clean
