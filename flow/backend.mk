# Slice back end

SLICE_DIR := $(FLOW)/rxe_slice
SLICE_HARDENED := $(SLICE_DIR)/hardened
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_SIGNOFF ?= $(FLOW)/signoff/rxe_slice

# Each stage appends its run time to its log
TIMED = /usr/bin/time -f 'Stage took %e s' -a -o

.PHONY: slice-route slice-hardened slice-signoff

# Routed slice, and its GDS, abstract and timing views for the top
slice-route: $(SLICE_DIR)/13_final.odb
slice-hardened: $(SLICE_HARDENED)/rxe_slice.gds $(SLICE_DIR)/15_views.done

# Spare cells, after the pins are drawn inside the die
$(SLICE_DIR)/7_spares.key: $(SLICE_DIR)/5_place.key FORCE
	@$(STAMP) $@ $< flow/spares.py flow/floorplan/layout.py \
	  flow/settings/rxe_slice.tcl:Spare\ cells

$(SLICE_DIR)/7_spares.odb: $(SLICE_DIR)/7_spares.key | $(SLICE_DIR)/5_place.odb
	$(rxe_slice_RUN) $(TIMED) $(@D)/logs/7_spares.log $(OPENROAD_PYTHON) flow/spares.py > $(@D)/logs/7_spares.log 2>&1
	@grep -E '^Spare cells' $(@D)/logs/7_spares.log

# Scan chain
$(SLICE_DIR)/8_stitch.key: $(SLICE_DIR)/7_spares.key FORCE
	@$(STAMP) $@ $< flow/stitch.py flow/settings/rxe_slice.tcl:Scan\ chains

$(SLICE_DIR)/8_stitch.odb: $(SLICE_DIR)/8_stitch.key | $(SLICE_DIR)/7_spares.odb
	$(rxe_slice_RUN) $(TIMED) $(@D)/logs/8_stitch.log $(OPENROAD_PYTHON) flow/stitch.py > $(@D)/logs/8_stitch.log 2>&1
	@grep -E '^(Scan chain|Chain walked)' $(@D)/logs/8_stitch.log

# Clock tree and repair at both corners
$(SLICE_DIR)/9_cts.key: $(SLICE_DIR)/8_stitch.key FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/load.tcl flow/report.tcl flow/clock_report.tcl \
	  flow/settings/rxe_slice.tcl:Clock\ tree constraints/rxe_slice_func.sdc

$(SLICE_DIR)/9_cts.odb: $(SLICE_DIR)/9_cts.key | $(SLICE_DIR)/8_stitch.odb
	$(rxe_slice_RUN) $(TIMED) $(@D)/logs/9_cts.log $(OPENROAD) flow/cts.tcl > $(@D)/logs/9_cts.log 2>&1
	@cat $(@D)/9_cts.txt

# Global route and repair on its parasitics
$(SLICE_DIR)/10_grt.key: $(SLICE_DIR)/9_cts.key FORCE
	@$(STAMP) $@ $< flow/global_route.tcl flow/settings/rxe_slice.tcl:Routing

$(SLICE_DIR)/10_grt.odb: $(SLICE_DIR)/10_grt.key | $(SLICE_DIR)/9_cts.odb
	$(rxe_slice_RUN) $(TIMED) $(@D)/logs/10_grt.log $(OPENROAD) flow/global_route.tcl > $(@D)/logs/10_grt.log 2>&1
	@grep -A9 'Final congestion report' $(@D)/logs/10_grt.log | tail -n 3
	@cat $(@D)/10_grt.txt

# Detailed route
$(SLICE_DIR)/11_route.key: $(SLICE_DIR)/10_grt.key FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/settings/rxe_slice.tcl:Routing env:ROUTE_PASSES

$(SLICE_DIR)/11_route.odb: $(SLICE_DIR)/11_route.key | $(SLICE_DIR)/10_grt.odb
	$(rxe_slice_RUN) $(TIMED) $(@D)/logs/11_route.log $(OPENROAD) flow/route.tcl > $(@D)/logs/11_route.log 2>&1
	@cat $(@D)/11_route.txt

# Repair on the extracted route, and the touched nets routed again
$(SLICE_DIR)/12_repair.key: $(SLICE_DIR)/11_route.key FORCE
	@$(STAMP) $@ $< flow/repair.tcl flow/route_retry.tcl flow/settings/rxe_slice.tcl:Repair

$(SLICE_DIR)/12_repair.odb: $(SLICE_DIR)/12_repair.key | $(SLICE_DIR)/11_route.odb
	$(rxe_slice_RUN) $(TIMED) $(@D)/logs/12_repair.log $(OPENROAD) flow/repair.tcl > $(@D)/logs/12_repair.log 2>&1
	@grep -E '^(Routed|Repair touched)' $(@D)/logs/12_repair.log

# Fill, final database, netlist and parasitics
$(SLICE_DIR)/13_final.key: $(SLICE_DIR)/12_repair.key FORCE
	@$(STAMP) $@ $< flow/finish.tcl flow/final_write.tcl flow/stream_lefs.tcl flow/settings/rxe_slice.tcl:Finish

$(SLICE_DIR)/13_final.odb: $(SLICE_DIR)/13_final.key | $(SLICE_DIR)/12_repair.odb
	$(rxe_slice_RUN) $(TIMED) $(@D)/logs/13_final.log $(OPENROAD) flow/finish.tcl > $(@D)/logs/13_final.log 2>&1
	@cat $(@D)/13_final.txt

# GDS
$(SLICE_DIR)/14_gds.key: $(SLICE_DIR)/13_final.key FORCE
	@$(STAMP) $@ $< flow/gds.py

$(SLICE_HARDENED)/rxe_slice.gds: $(SLICE_DIR)/14_gds.key | $(SLICE_DIR)/13_final.odb
	@mkdir -p $(@D)
	$(rxe_slice_RUN) $(TIMED) $(SLICE_DIR)/logs/14_gds.log $(KLAYOUT_PYTHON) flow/gds.py $@ > $(SLICE_DIR)/logs/14_gds.log 2>&1
	@grep -E '^Wrote' $(SLICE_DIR)/logs/14_gds.log

# Abstract and timing views, one session a corner
$(SLICE_DIR)/15_views.key: $(SLICE_DIR)/13_final.key FORCE
	@$(STAMP) $@ $< flow/abstract.tcl flow/load.tcl constraints/rxe_slice_func.sdc flow/settings/rxe_slice.tcl:Views

$(SLICE_DIR)/15_views.done: $(SLICE_DIR)/15_views.key | $(SLICE_DIR)/13_final.odb
	for corner in ss tt ff; do \
	  $(rxe_slice_RUN) CORNER=$$corner $(TIMED) $(@D)/logs/15_views_$$corner.log \
	    $(OPENROAD) flow/abstract.tcl > $(@D)/logs/15_views_$$corner.log 2>&1; \
	done
	touch $@

# Sign-off of the routed slice
slice-signoff: $(SLICE_DIR)/13_final.odb $(SLICE_HARDENED)/rxe_slice.gds
	signoff run signoff/rxe_slice.toml --out $(SLICE_SIGNOFF) -j $(THREADS)

# Picture of the routed slice
doc/rxe_slice_layout.png: $(SLICE_HARDENED)/rxe_slice.gds
	klayout -zz -r flow/picture.py -rd gds=$< -rd png=$@ -rd width=900 -rd height=650
