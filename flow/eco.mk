# Stepping A1 by ECO on the routed A0 levels

A1_SRC := build/a1/src
SLICE_A1_DIR := $(FLOW)/rxe_slice_a1
SLICE_A1_HARDENED := $(SLICE_A1_DIR)/hardened
TOP_A1_DIR := $(FLOW)/rxe_top_a1
TOP_A1_HARDENED := $(TOP_A1_DIR)/hardened
ROUTED_VIEWS_A1 := $(FLOW)/routed_views_a1
SLICE_A1_TIMING := $(SLICE_A1_HARDENED)/rxe_slice_ss.lib $(SLICE_A1_HARDENED)/rxe_slice_ff.lib

rxe_slice_a1_RUN = LEVEL=rxe_slice TOP=rxe_slice OUT_DIR=$(SLICE_A1_DIR) BLOCK_DIR=$(FLOW) \
  DESIGN_JSON=$(SLICE_A1_DIR)/design.json
rxe_top_a1_RUN = LEVEL=rxe_top TOP=rxe_top OUT_DIR=$(TOP_A1_DIR) BLOCK_DIR=$(ROUTED_VIEWS_A1) \
  DESIGN_JSON=$(TOP_A1_DIR)/design.json

# Design file of an A1 level, with its paths moved into the patched copy
# Synthesis and sign-off read a design file's paths from the project's root, and the copy names
# them from its own root. Every RTL file must come from the copy, or synthesis would quietly read A0's.
# The bench also runs from the project's root there, where tests/cases holds A0's cases, so CASE_ROOT
# points it at the copy's, whose meta.hex files end with A1's STATUS line.
define a1_design_script
import json, os, sys
source, root, target = sys.argv[1:]
design = json.load(open(source))
def moved(path):
    return os.path.join(root, path) if os.path.exists(os.path.join(root, path)) else path
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])
stray = [path for path in design["files"] if not path.startswith(root + "/")]
if stray:
    sys.exit(f"{source} lists {stray[0]}, which the copy lacks")
cases = os.path.join(root, "tests", "cases")
if not os.path.exists(os.path.join(cases, "checks", "meta.hex")):
    sys.exit(f"{cases} holds no cases; make a1-src writes them")
design["bench"]["defines"] = {"CASE_ROOT": f'"{cases}/"'}
json.dump(design, open(target, "w"), indent=2)
print(f"Wrote {target} from {source}")
endef
export a1_design_script

design_files_of = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)

# Netlist for the equivalence check, A1's synthesis of the changed RTL beside A0's of the rest
# A module counts as changed when its file differs from A0's or names a changed module. Two
# syntheses of one unchanged module still differ, because ABC's input order follows the whole
# design, and the check then leaves the CRC registers of the slice's guard undecided.
define a1_merge_script
import filecmp, os, re, sys
base_netlist, new_netlist, base_rtl, new_rtl, target = sys.argv[1:]

def modules(path):
    text = open(path).read()
    found = {match.group(1): match.group(0)
             for match in re.finditer(r"^module (\S+)\s*\(.*?^endmodule\n", text, re.S | re.M)}
    return text[:text.index("module ")], found

def ports(text):
    return [line.strip() for line in text.splitlines() if line.strip().startswith(("input ", "output ", "inout "))]

header, new = modules(new_netlist)
_, base = modules(base_netlist)
files = {name[:-3]: name for name in os.listdir(new_rtl) if name.endswith(".sv")}
changed = {module for module, name in files.items()
           if not os.path.exists(f"{base_rtl}/{name}") or not filecmp.cmp(f"{base_rtl}/{name}", f"{new_rtl}/{name}", shallow=False)}
texts = {module: open(f"{new_rtl}/{name}").read() for module, name in files.items()}
while True:
    reached = {module for module, text in texts.items()
               if module not in changed and any(re.search(rf"\b{other}\b", text) for other in changed)}
    if not reached:
        break
    changed |= reached

merged = []
for module, text in new.items():
    if module.lstrip("\\").split("$$")[0] not in changed and module in base and ports(base[module]) == ports(text):
        merged.append(base[module])
        print(f"A0 {module}")
    else:
        merged.append(text)
        print(f"A1 {module}")
with open(target, "w") as handle:
    handle.write(header + "".join(merged))
endef
export a1_merge_script

.PHONY: a1 slice-a1 top-a1 slice-a1-synth top-a1-synth slice-a1-signoff top-a1-signoff
a1: slice-a1 top-a1
slice-a1: $(SLICE_A1_HARDENED)/rxe_slice.gds $(SLICE_A1_DIR)/15_views.done $(SLICE_A1_DIR)/1_synth_merged.v
top-a1: $(TOP_A1_HARDENED)/rxe_top.gds $(TOP_A1_DIR)/15_views.done $(TOP_A1_DIR)/1_synth_merged.v
slice-a1-synth: $(SLICE_A1_DIR)/1_synth_merged.v
top-a1-synth: $(TOP_A1_DIR)/1_synth_merged.v

# Synthesis of the patched RTL
# Its database and back end are never built, since A1's layout comes from A0's by the ECO alone.
$(SLICE_A1_DIR)/design.json: a1-src
	@mkdir -p $(@D)/logs
	@python3 -c "$$a1_design_script" $(A1_SRC)/designs/rxe_slice.json $(A1_SRC) $@

$(SLICE_A1_DIR)/1_synth.key: $(SLICE_A1_DIR)/design.json FORCE
	@$(STAMP) $@ $< flow/synth.tcl flow/platform.tcl flow/settings/rxe_slice.tcl:Synthesis \
	  $$($(call design_files_of,$<))

$(SLICE_A1_DIR)/1_synth.v: $(SLICE_A1_DIR)/1_synth.key
	$(rxe_slice_a1_RUN) $(YOSYS) -c flow/synth.tcl > $(@D)/logs/1_synth.log
	@grep 'Chip area for top module' $(@D)/synth_stat.txt

$(SLICE_A1_DIR)/1_synth_merged.key: $(SLICE_A1_DIR)/1_synth.key $(SLICE_DIR)/1_synth.key FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/eco.mk

$(SLICE_A1_DIR)/1_synth_merged.v: $(SLICE_A1_DIR)/1_synth_merged.key | $(SLICE_A1_DIR)/1_synth.v $(SLICE_DIR)/1_synth.v
	python3 -c "$$a1_merge_script" $(SLICE_DIR)/1_synth.v $(SLICE_A1_DIR)/1_synth.v rtl $(A1_SRC)/rtl $@ > $(@D)/logs/1_synth_merged.log
	@grep '^A1 ' $(@D)/logs/1_synth_merged.log

$(TOP_A1_DIR)/design.json: a1-src
	@mkdir -p $(@D)/logs
	@python3 -c "$$a1_design_script" $(A1_SRC)/designs/rxe_top.json $(A1_SRC) $@

$(TOP_A1_DIR)/1_synth.key: $(TOP_A1_DIR)/design.json FORCE
	@$(STAMP) $@ $< flow/synth.tcl flow/platform.tcl flow/settings/rxe_top.tcl:Synthesis \
	  $$($(call design_files_of,$<))

$(TOP_A1_DIR)/1_synth.v: $(TOP_A1_DIR)/1_synth.key
	$(rxe_top_a1_RUN) $(YOSYS) -c flow/synth.tcl > $(@D)/logs/1_synth.log
	@grep 'Chip area for top module' $(@D)/synth_stat.txt

$(TOP_A1_DIR)/1_synth_merged.key: $(TOP_A1_DIR)/1_synth.key $(TOP_DIR)/1_synth.key FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) flow/eco.mk

$(TOP_A1_DIR)/1_synth_merged.v: $(TOP_A1_DIR)/1_synth_merged.key | $(TOP_A1_DIR)/1_synth.v $(TOP_DIR)/1_synth.v
	python3 -c "$$a1_merge_script" $(TOP_DIR)/1_synth.v $(TOP_A1_DIR)/1_synth.v rtl $(A1_SRC)/rtl $@ > $(@D)/logs/1_synth_merged.log
	@grep '^A1 ' $(@D)/logs/1_synth_merged.log

# Change A on the routed slice
$(SLICE_A1_DIR)/eco.key: $(SLICE_DIR)/13_final.key FORCE
	@mkdir -p $(@D)/logs
	@$(STAMP) $@ $< eco/change_a/eco.py eco/edit.py

$(SLICE_A1_DIR)/eco.odb: $(SLICE_A1_DIR)/eco.key | $(SLICE_DIR)/13_final.odb
	$(rxe_slice_a1_RUN) $(TIMED) $(@D)/logs/eco.log \
	  $(OPENROAD_PYTHON) eco/change_a/eco.py $(SLICE_DIR)/13_final.odb $@ > $(@D)/logs/eco.log 2>&1
	@grep -E '^(Spare group|Change A)' $(@D)/logs/eco.log

# Route the changed nets, and write the final database, netlist and parasitics
$(SLICE_A1_DIR)/13_final.key: $(SLICE_A1_DIR)/eco.key FORCE
	@$(STAMP) $@ $< flow/eco_route.tcl flow/route_retry.tcl flow/final_write.tcl flow/stream_lefs.tcl flow/load.tcl flow/report.tcl constraints/rxe_slice_func.sdc \
	  flow/settings/rxe_slice.tcl:Placement flow/settings/rxe_slice.tcl:Finish

$(SLICE_A1_DIR)/13_final.odb: $(SLICE_A1_DIR)/13_final.key | $(SLICE_A1_DIR)/eco.odb
	$(rxe_slice_a1_RUN) $(TIMED) $(@D)/logs/13_final.log $(OPENROAD) flow/eco_route.tcl > $(@D)/logs/13_final.log 2>&1
	@cat $(@D)/13_final.txt

$(SLICE_A1_DIR)/13_final.v $(SLICE_A1_DIR)/13_final.spef: $(SLICE_A1_DIR)/13_final.odb ;

# GDS
$(SLICE_A1_DIR)/14_gds.key: $(SLICE_A1_DIR)/13_final.key FORCE
	@$(STAMP) $@ $< flow/gds.py

$(SLICE_A1_HARDENED)/rxe_slice.gds: $(SLICE_A1_DIR)/14_gds.key | $(SLICE_A1_DIR)/13_final.odb
	@mkdir -p $(@D)
	$(rxe_slice_a1_RUN) $(TIMED) $(SLICE_A1_DIR)/logs/14_gds.log $(KLAYOUT_PYTHON) flow/gds.py $@ \
	  > $(SLICE_A1_DIR)/logs/14_gds.log 2>&1
	@grep -E '^Wrote' $(SLICE_A1_DIR)/logs/14_gds.log

# Abstract and timing views, one session a corner
$(SLICE_A1_DIR)/15_views.key: $(SLICE_A1_DIR)/13_final.key FORCE
	@$(STAMP) $@ $< flow/abstract.tcl flow/load.tcl constraints/rxe_slice_func.sdc

$(SLICE_A1_DIR)/15_views.done: $(SLICE_A1_DIR)/15_views.key | $(SLICE_A1_DIR)/13_final.odb
	for corner in ss tt ff; do \
	  $(rxe_slice_a1_RUN) CORNER=$$corner $(TIMED) $(@D)/logs/15_views_$$corner.log \
	    $(OPENROAD) flow/abstract.tcl > $(@D)/logs/15_views_$$corner.log 2>&1; \
	done
	touch $@

$(SLICE_A1_TIMING): $(SLICE_A1_DIR)/15_views.done ;

# The A1 top reads the A1 slice's views
$(ROUTED_VIEWS_A1)/rxe_slice/rxe_slice_ss.lib: $(SLICE_A1_DIR)/15_views.done
	mkdir -p $(@D)
	for view in rxe_slice_ss.lib rxe_slice_tt.lib rxe_slice_ff.lib rxe_slice.lef; do \
	  ln -sfn $(abspath $(SLICE_A1_HARDENED))/$$view $(@D)/$$view; \
	done

# Change B on the routed top
$(TOP_A1_DIR)/eco.key: $(TOP_DIR)/13_final.key FORCE
	@mkdir -p $(@D)/logs
	@$(STAMP) $@ $< eco/change_b/eco.py eco/edit.py

$(TOP_A1_DIR)/eco.odb: $(TOP_A1_DIR)/eco.key | $(TOP_DIR)/13_final.odb
	$(rxe_top_a1_RUN) $(TIMED) $(@D)/logs/eco.log \
	  $(OPENROAD_PYTHON) eco/change_b/eco.py $(TOP_DIR)/13_final.odb $@ > $(@D)/logs/eco.log 2>&1
	@grep -E '^(Slice .: spare group|Change B)' $(@D)/logs/eco.log

$(TOP_A1_DIR)/13_final.key: $(TOP_A1_DIR)/eco.key $(ROUTED_VIEWS_A1)/rxe_slice/rxe_slice_ss.lib FORCE
	@$(STAMP) $@ $< $(SLICE_A1_TIMING) flow/eco_route.tcl flow/route_retry.tcl flow/final_write.tcl flow/stream_lefs.tcl flow/load.tcl flow/report.tcl \
	  constraints/rxe_top_func.sdc flow/settings/rxe_top.tcl:Placement flow/settings/rxe_top.tcl:Finish

$(TOP_A1_DIR)/13_final.odb: $(TOP_A1_DIR)/13_final.key | $(TOP_A1_DIR)/eco.odb
	$(rxe_top_a1_RUN) $(TIMED) $(@D)/logs/13_final.log $(OPENROAD) flow/eco_route.tcl > $(@D)/logs/13_final.log 2>&1
	@cat $(@D)/13_final.txt

$(TOP_A1_DIR)/13_final.v $(TOP_A1_DIR)/13_final.spef: $(TOP_A1_DIR)/13_final.odb ;

# GDS with the A1 slice's stream
$(TOP_A1_DIR)/14_gds.key: $(TOP_A1_DIR)/13_final.key $(SLICE_A1_HARDENED)/rxe_slice.gds FORCE
	@$(STAMP) $@ $< flow/gds.py $(SLICE_A1_HARDENED)/rxe_slice.gds

$(TOP_A1_HARDENED)/rxe_top.gds: $(TOP_A1_DIR)/14_gds.key | $(TOP_A1_DIR)/13_final.odb
	@mkdir -p $(@D)
	$(rxe_top_a1_RUN) $(TIMED) $(TOP_A1_DIR)/logs/14_gds.log $(KLAYOUT_PYTHON) flow/gds.py $@ \
	  $(SLICE_A1_HARDENED)/rxe_slice.gds > $(TOP_A1_DIR)/logs/14_gds.log 2>&1
	@grep -E '^(Merged|Wrote)' $(TOP_A1_DIR)/logs/14_gds.log

$(TOP_A1_DIR)/15_views.key: $(TOP_A1_DIR)/13_final.key FORCE
	@$(STAMP) $@ $< flow/abstract.tcl flow/load.tcl constraints/rxe_top_func.sdc flow/settings/rxe_top.tcl:Views

$(TOP_A1_DIR)/15_views.done: $(TOP_A1_DIR)/15_views.key | $(TOP_A1_DIR)/13_final.odb
	for corner in ss tt ff; do \
	  $(rxe_top_a1_RUN) CORNER=$$corner $(TIMED) $(@D)/logs/15_views_$$corner.log \
	    $(OPENROAD) flow/abstract.tcl > $(@D)/logs/15_views_$$corner.log 2>&1; \
	done
	touch $@

# Sign-off of each A1 level
slice-a1-signoff: slice-a1
	signoff run signoff/rxe_slice_a1.toml --out $(FLOW)/signoff/rxe_slice_a1 -j $(THREADS)

top-a1-signoff: top-a1
	signoff run signoff/rxe_top_a1.toml --out $(FLOW)/signoff/rxe_top_a1 -j $(THREADS)
