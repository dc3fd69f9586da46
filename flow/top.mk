# Top back end

TOP_DIR := $(FLOW)/rxe_top
ROUTED_VIEWS := $(FLOW)/routed_views
ROUTED_TIMING := $(SLICE_HARDENED)/rxe_slice_ss.lib $(SLICE_HARDENED)/rxe_slice_ff.lib

# From the clock tree on, the top times the slices by the views of the routed slice
# load.tcl finds a block's views under BLOCK_DIR, so that folder holds links to them.
rxe_top_STAGE = LEVEL=rxe_top TOP=rxe_top OUT_DIR=$(TOP_DIR) BLOCK_DIR=$(ROUTED_VIEWS) \
  DESIGN_JSON=designs/rxe_top.json GATE_LIB_DIR=$(GATE_LIB_DIR) $(TIMED) $(TOP_DIR)/logs/$(1).log

# The kit's SEQ views with the clock gates' conditioned fall arc made plain (flow/gate_arcs.tcl)
GATE_LIB_DIR := $(FLOW)/gate_liberty
$(GATE_LIB_DIR)/gate.key: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/gate_liberty.py

$(GATE_LIB_DIR)/views.done: $(GATE_LIB_DIR)/gate.key
	python3 flow/gate_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(@D) > $(@D)/gate_liberty.log
	touch $@

$(ROUTED_VIEWS)/rxe_slice/rxe_slice_ss.lib: $(SLICE_DIR)/15_views.done
	mkdir -p $(@D)
	for view in rxe_slice_ss.lib rxe_slice_ff.lib rxe_slice.lef; do ln -sfn $(abspath $(SLICE_HARDENED))/$$view $(@D)/$$view; done

# The top's typical view reads the slice's typical view
$(ROUTED_VIEWS)/rxe_slice/rxe_slice_tt.lib: $(SLICE_DIR)/15_views.done
	mkdir -p $(@D)
	ln -sfn $(abspath $(SLICE_HARDENED))/rxe_slice_tt.lib $@

TOP_HARDENED := $(TOP_DIR)/hardened

.PHONY: top-route top-grt top-hardened

top-grt: $(TOP_DIR)/10_grt.odb
top-route: $(TOP_DIR)/13_final.odb
top-hardened: $(TOP_HARDENED)/rxe_top.gds $(TOP_DIR)/15_views.done

# Spare cells
$(TOP_DIR)/7_spares.key: $(TOP_DIR)/5_place.key FORCE
	@$(STAMP) $@ $< flow/spares.py flow/floorplan/layout.py \
	  flow/settings/rxe_top.tcl:Spare\ cells

$(TOP_DIR)/7_spares.odb: $(TOP_DIR)/7_spares.key | $(TOP_DIR)/5_place.odb
	$(call rxe_top_STAGE,7_spares) $(OPENROAD_PYTHON) flow/spares.py > $(@D)/logs/7_spares.log 2>&1
	@grep -E '^Spare cells' $(@D)/logs/7_spares.log

# Scan chain ahead of the slices'
$(TOP_DIR)/8_stitch.key: $(TOP_DIR)/7_spares.key FORCE
	@$(STAMP) $@ $< flow/stitch.py flow/settings/rxe_top.tcl:Scan\ chains

$(TOP_DIR)/8_stitch.odb: $(TOP_DIR)/8_stitch.key | $(TOP_DIR)/7_spares.odb
	$(call rxe_top_STAGE,8_stitch) $(OPENROAD_PYTHON) flow/stitch.py > $(@D)/logs/8_stitch.log 2>&1
	@grep -E '^(Scan chain|Chain walked|Lockup)' $(@D)/logs/8_stitch.log

# Clock tree, with the slices as sinks at their own insertion delay
$(TOP_DIR)/9_cts.key: $(TOP_DIR)/8_stitch.key $(ROUTED_VIEWS)/rxe_slice/rxe_slice_ss.lib FORCE
	@$(STAMP) $@ $< $(ROUTED_TIMING) flow/cts.tcl flow/gate_clones.tcl flow/late_gates.tcl flow/late_flops.tcl \
	  flow/clock_offsets.tcl flow/clock_balance.tcl flow/clock_split.tcl flow/load.tcl flow/report.tcl flow/clock_report.tcl \
	  flow/settings/rxe_top.tcl:Clock\ tree constraints/rxe_top_func.sdc

$(TOP_DIR)/9_cts.odb: $(TOP_DIR)/9_cts.key | $(TOP_DIR)/8_stitch.odb
	$(call rxe_top_STAGE,9_cts) $(OPENROAD) flow/cts.tcl > $(@D)/logs/9_cts.log 2>&1
	@cat $(@D)/9_cts.txt

# Hold at the fast corner and in shift, one session a corner and mode
# With both corners loaded, OpenSTA gives clk_cfg the other corner's latency up to the divider
# gate (tests/sta_corners), so each corner is timed and repaired alone. The tree's own session
# repaired the functional mode at the slow corner.
TOP_HOLD_STEPS := func:ff shift:ss shift:ff

$(TOP_DIR)/9_hold.key: $(TOP_DIR)/9_cts.key FORCE
	@TOP_HOLD_STEPS="$(TOP_HOLD_STEPS)" $(STAMP) $@ $< flow/hold.tcl flow/mode_session.tcl flow/legalize_added.tcl \
	  flow/gate_arcs.tcl flow/gate_liberty.py flow/load.tcl flow/clock_report.tcl \
	  flow/settings/rxe_top.tcl:Clock\ tree constraints/rxe_top_func.sdc constraints/rxe_top_shift.sdc env:TOP_HOLD_STEPS

$(TOP_DIR)/9_hold.odb: $(TOP_DIR)/9_hold.key $(GATE_LIB_DIR)/views.done | $(TOP_DIR)/9_cts.odb
	stage_in=9_cts; for step in $(TOP_HOLD_STEPS); do \
	  stage=9_hold_$${step/:/_}; \
	  STAGE_IN=$$stage_in STAGE=$$stage MODE=$${step%:*} CORNER=$${step#*:} $(call rxe_top_STAGE,$$stage) \
	    $(OPENROAD) flow/hold.tcl > $(@D)/logs/$$stage.log 2>&1; \
	  grep -h '^After repair' $(@D)/$$stage.txt; \
	  stage_in=$$stage; \
	done; \
	cp $(@D)/$$stage_in.odb $@

# Global route and repair on its parasitics, at the slow corner, then one session a corner and mode
# on global route parasitics (flow/grt_repair.tcl): slew at the slow corner, hold at the fast
# corner in both modes and in shift at the slow corner, and last setup at the slow corner.
TOP_GRT_STEPS := func:ss func:ff shift:ff shift:ss

$(TOP_DIR)/10_grt.key: $(TOP_DIR)/9_hold.key FORCE
	@TOP_GRT_STEPS="$(TOP_GRT_STEPS)" $(STAMP) $@ $< flow/global_route.tcl flow/grt_repair.tcl flow/far_leaves.tcl flow/mode_session.tcl \
	  flow/legalize_added.tcl flow/gate_arcs.tcl flow/load.tcl flow/report.tcl flow/clock_report.tcl \
	  flow/settings/rxe_top.tcl:Routing constraints/rxe_top_func.sdc constraints/rxe_top_shift.sdc env:TOP_GRT_STEPS

$(TOP_DIR)/10_grt.odb: $(TOP_DIR)/10_grt.key $(GATE_LIB_DIR)/views.done | $(TOP_DIR)/9_hold.odb
	STAGE_IN=9_hold $(call rxe_top_STAGE,10_grt) $(OPENROAD) flow/global_route.tcl > $(@D)/logs/10_grt.log 2>&1
	@grep -A9 'Final congestion report' $(@D)/logs/10_grt.log | tail -n 3
	@cat $(@D)/10_grt.txt
	mv $@ $(@D)/10_grt_first.odb
	stage_in=10_grt_first; for step in $(TOP_GRT_STEPS) last; do \
	  if [ $$step = last ]; then stage=10_grt; log=10_grt_last; step=func:ss; else stage=10_grt_$${step/:/_}; log=$$stage; fi; \
	  STAGE_IN=$$stage_in STAGE=$$stage MODE=$${step%:*} CORNER=$${step#*:} $(call rxe_top_STAGE,$$log) \
	    $(OPENROAD) flow/grt_repair.tcl > $(@D)/logs/$$log.log 2>&1 || exit 1; \
	  cat $(@D)/$$stage.repair.txt; \
	  stage_in=$$stage; \
	done
	@cat $(@D)/10_grt.txt

# Detailed route, repair and fill
# The router runs its passes until the violations are gone, then the repair after routing. A run
# may still cap the passes with ROUTE_PASSES for a quick look, and the repair is then left out.
TOP_ROUTE_PASSES ?= $(ROUTE_PASSES)
TOP_ROUTE_ENV := $(if $(TOP_ROUTE_PASSES),ROUTE_PASSES=$(TOP_ROUTE_PASSES))

$(TOP_DIR)/11_route.key: $(TOP_DIR)/10_grt.key FORCE
	@$(TOP_ROUTE_ENV) $(STAMP) $@ $< flow/route.tcl flow/load.tcl flow/report.tcl flow/clock_report.tcl \
	  flow/settings/rxe_top.tcl:Routing env:ROUTE_PASSES

$(TOP_DIR)/11_route.odb: $(TOP_DIR)/11_route.key | $(TOP_DIR)/10_grt.odb
	$(TOP_ROUTE_ENV) $(call rxe_top_STAGE,11_route) $(OPENROAD) flow/route.tcl > $(@D)/logs/11_route.log 2>&1
	@cat $(@D)/11_route.txt

# Repair after the route by threshold swaps, one session a corner and mode (flow/swap.tcl)
# The first session swaps for slew at the slow corner and reads the setup slack that guards the
# hold sessions' swaps.
TOP_SWAP_STEPS := func:ss func:ff shift:ff func:tt shift:tt shift:ss

$(TOP_DIR)/12_repair.key: $(TOP_DIR)/11_route.key FORCE
	@TOP_SWAP_STEPS="$(TOP_SWAP_STEPS)" $(STAMP) $@ $< flow/swap.tcl flow/mode_session.tcl flow/gate_arcs.tcl flow/load.tcl \
	  flow/settings/rxe_top.tcl:Repair constraints/rxe_top_func.sdc constraints/rxe_top_shift.sdc env:TOP_SWAP_STEPS

$(TOP_DIR)/12_repair.odb: $(TOP_DIR)/12_repair.key $(GATE_LIB_DIR)/views.done | $(TOP_DIR)/11_route.odb \
  $(ROUTED_VIEWS)/rxe_slice/rxe_slice_tt.lib
	stage_in=11_route; rm -f $(@D)/12_repair.txt; for step in $(TOP_SWAP_STEPS); do \
	  stage=12_swap_$${step/:/_}; \
	  STAGE_IN=$$stage_in STAGE=$$stage MODE=$${step%:*} CORNER=$${step#*:} $(call rxe_top_STAGE,$$stage) \
	    $(OPENROAD) flow/swap.tcl > $(@D)/logs/$$stage.log 2>&1 || exit 1; \
	  cat $(@D)/$$stage.txt | tee -a $(@D)/12_repair.txt; \
	  stage_in=$$stage; \
	done; \
	cp $(@D)/$$stage_in.odb $@

# Timing ECO on the routed top (flow/timing_eco.tcl): repeaters on long nets into the slices that
# miss setup at the slow corner, delay buffers where hold misses at the fast corner, and a route of
# the changed nets and of the nets whose M1 or M2 wires cross a new cell
$(TOP_DIR)/12_eco.key: $(TOP_DIR)/12_repair.key FORCE
	@$(STAMP) $@ $< flow/timing_eco.tcl flow/timing_eco_midpoints.py flow/timing_eco_clear.py flow/route_retry.tcl flow/mode_session.tcl \
	  flow/gate_arcs.tcl flow/load.tcl flow/settings/rxe_top.tcl:"Timing ECO" constraints/rxe_top_func.sdc

$(TOP_DIR)/12_eco.odb: $(TOP_DIR)/12_eco.key $(GATE_LIB_DIR)/views.done | $(TOP_DIR)/12_repair.odb
	rm -f $(@D)/12_eco_places.tsv
	ECO_STEP=long STAGE_IN=12_repair STAGE=12_eco_long MODE=func CORNER=ss $(call rxe_top_STAGE,12_eco_long) \
	  $(OPENROAD) flow/timing_eco.tcl > $(@D)/logs/12_eco_long.log 2>&1
	@cat $(@D)/12_eco_long.txt
	STAGE_IN=12_repair $(call rxe_top_STAGE,12_eco_places) $(OPENROAD_PYTHON) flow/timing_eco_midpoints.py \
	  > $(@D)/logs/12_eco_places.log 2>&1
	@grep -E '^Repeater' $(@D)/logs/12_eco_places.log
	ECO_STEP=insert STAGE_IN=12_repair STAGE=12_eco_insert MODE=func CORNER=ff $(call rxe_top_STAGE,12_eco_insert) \
	  $(OPENROAD) flow/timing_eco.tcl > $(@D)/logs/12_eco_insert.log 2>&1
	@cat $(@D)/12_eco_insert.txt
	STAGE_IN=12_eco_insert $(call rxe_top_STAGE,12_eco_clear) $(OPENROAD_PYTHON) flow/timing_eco_clear.py \
	  > $(@D)/logs/12_eco_clear.log 2>&1
	@grep -E '^Nets whose' $(@D)/logs/12_eco_clear.log
	ECO_STEP=route STAGE_IN=12_eco_insert STAGE=12_eco MODE=func CORNER=ss $(call rxe_top_STAGE,12_eco) \
	  $(OPENROAD) flow/timing_eco.tcl > $(@D)/logs/12_eco.log 2>&1
	@cat $(@D)/12_eco.txt

$(TOP_DIR)/13_final.key: $(TOP_DIR)/12_eco.key FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/final_write.tcl flow/stream_lefs.tcl flow/load.tcl flow/report.tcl flow/clock_report.tcl \
	  flow/settings/rxe_top.tcl:Finish

$(TOP_DIR)/13_final.odb: $(TOP_DIR)/13_final.key | $(TOP_DIR)/12_eco.odb
	STAGE_IN=12_eco $(call rxe_top_STAGE,13_final) $(OPENROAD) flow/finish.tcl > $(@D)/logs/13_final.log 2>&1
	@cat $(@D)/13_final.txt

# GDS with the routed slice's stream
$(TOP_DIR)/14_gds.key: $(TOP_DIR)/13_final.key $(SLICE_HARDENED)/rxe_slice.gds FORCE
	@$(STAMP) $@ $< flow/gds.py $(SLICE_HARDENED)/rxe_slice.gds

$(TOP_HARDENED)/rxe_top.gds: $(TOP_DIR)/14_gds.key | $(TOP_DIR)/13_final.odb
	@mkdir -p $(@D)
	$(rxe_top_RUN) $(TIMED) $(TOP_DIR)/logs/14_gds.log $(KLAYOUT_PYTHON) flow/gds.py $@ $(SLICE_HARDENED)/rxe_slice.gds \
	  > $(TOP_DIR)/logs/14_gds.log 2>&1
	@grep -E '^(Merged|Wrote)' $(TOP_DIR)/logs/14_gds.log

# Abstract and timing views for integration, one session a corner
$(TOP_DIR)/15_views.key: $(TOP_DIR)/13_final.key FORCE
	@$(STAMP) $@ $< flow/abstract.tcl flow/load.tcl constraints/rxe_top_func.sdc flow/settings/rxe_top.tcl:Views

$(TOP_DIR)/15_views.done: $(TOP_DIR)/15_views.key | $(TOP_DIR)/13_final.odb $(ROUTED_VIEWS)/rxe_slice/rxe_slice_tt.lib
	for corner in ss tt ff; do \
	  LEVEL=rxe_top TOP=rxe_top OUT_DIR=$(TOP_DIR) BLOCK_DIR=$(ROUTED_VIEWS) DESIGN_JSON=designs/rxe_top.json CORNER=$$corner \
	    $(TIMED) $(@D)/logs/15_views_$$corner.log $(OPENROAD) flow/abstract.tcl > $(@D)/logs/15_views_$$corner.log 2>&1; \
	done
	touch $@

# Picture of the routed top
doc/rxe_top_layout.png: $(TOP_HARDENED)/rxe_top.gds
	klayout -zz -r flow/picture.py -rd gds=$< -rd png=$@ -rd width=700 -rd height=1000

# Picture of the top after detailed route, before its repair
# It is drawn as the final picture is, from a stream of the route database.
ROUTE_PICTURE_DIR := $(TOP_DIR)/route_picture
doc/rxe_top_route.png: $(TOP_DIR)/11_route.odb $(SLICE_HARDENED)/rxe_slice.gds scripts/route_def.tcl flow/stream_lefs.tcl
	LEVEL=rxe_top DB=$< OUT_DIR=$(ROUTE_PICTURE_DIR) BLOCK_DIR=$(ROUTED_VIEWS) $(OPENROAD) scripts/route_def.tcl \
	  > $(TOP_DIR)/logs/route_picture.log 2>&1
	OUT_DIR=$(ROUTE_PICTURE_DIR) TOP=rxe_top $(KLAYOUT_PYTHON) flow/gds.py $(ROUTE_PICTURE_DIR)/rxe_top.gds \
	  $(SLICE_HARDENED)/rxe_slice.gds >> $(TOP_DIR)/logs/route_picture.log 2>&1
	klayout -zz -r flow/picture.py -rd gds=$(ROUTE_PICTURE_DIR)/rxe_top.gds -rd png=$@ -rd width=700 -rd height=1000
