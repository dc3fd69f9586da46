# Hand-off views of both revisions

HANDOFF_DIR := build/handoff
HANDOFF_LEVELS := rxe_slice rxe_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
XOR_DIR := $(FLOW)/xor
XOR_THREADS ?= 2

.PHONY: handoff handoff-sdc xor check-xor-fault

# Output folder of a level in a revision, with A1 built beside A0 under the same file names
level_dir = $(FLOW)/$(2)$(if $(filter A1,$(1)),_a1)

# Views of a level as source:name pairs
# Arguments: revision, level.
handoff_views = \
  $(call level_dir,$(1),$(2))/hardened/$(2).gds:$(2).gds \
  $(call level_dir,$(1),$(2))/hardened/$(2).lef:$(2).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call level_dir,$(1),$(2))/hardened/$(2)_$(corner).lib:$(2)_$(corner).lib) \
  $(call level_dir,$(1),$(2))/13_final.v:$(2).v \
  $(call level_dir,$(1),$(2))/13_final.spef:$(2).spef \
  $(foreach mode,$(HANDOFF_MODES),$(call level_dir,$(1),$(2))/hardened/$(2)_$(mode).sdc:$(2)_$(mode).sdc)

# Constraints by mode, written from the final database
# The constraints in constraints/ measure the clock tree through a sign-off tools' procedure, so no
# stage wrote a file that integration can read. This stage is keyed on the content of the final
# database itself, and never asks make to rebuild the flow behind it. The top reads the timing
# views of its own revision's slice.
# Arguments: revision, level.
define handoff_sdc_stage
$(call level_dir,$(1),$(2))/16_sdc.key: FORCE
	@mkdir -p $$(@D)/logs $(FLOW)/handoff_blocks/$(1)
	@ln -sfn $(abspath $(call level_dir,$(1),rxe_slice))/hardened $(FLOW)/handoff_blocks/$(1)/rxe_slice
	@$(STAMP) $$@ $$(@D)/13_final.odb $$(@D)/13_final.spef flow/handoff_sdc.tcl flow/load.tcl \
	  $(foreach mode,$(HANDOFF_MODES),constraints/$(2)_$(mode).sdc) \
	  $(if $(filter rxe_top,$(2)),$(FLOW)/handoff_blocks/$(1)/rxe_slice/rxe_slice_ss.lib)

$(call level_dir,$(1),$(2))/16_sdc.done: $(call level_dir,$(1),$(2))/16_sdc.key
	for mode in $(HANDOFF_MODES); do \
	  echo "Writing the $$$$mode constraints of $(2), $(1)"; \
	  LEVEL=$(2) TOP=$(2) OUT_DIR=$$(@D) BLOCK_DIR=$(FLOW)/handoff_blocks/$(1) DESIGN_JSON=designs/$(2).json MODE=$$$$mode \
	    $(OPENROAD) flow/handoff_sdc.tcl > $$(@D)/logs/16_sdc_$$$$mode.log 2>&1 || { tail -n 15 $$(@D)/logs/16_sdc_$$$$mode.log; exit 1; }; \
	done
	touch $$@
endef

$(foreach revision,A0 A1,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_stage,$(revision),$(level)))))

# Write the constraints of every level whose final database is there, and for the top the slice's
# views of the same revision
sdc_ready = $(and $(wildcard $(call level_dir,$(1),$(2))/13_final.odb),$(wildcard $(call level_dir,$(1),$(2))/13_final.spef),\
  $(if $(filter rxe_top,$(2)),$(wildcard $(call level_dir,$(1),rxe_slice)/hardened/rxe_slice_ss.lib),yes))
HANDOFF_SDC := $(foreach revision,A0 A1,$(foreach level,$(HANDOFF_LEVELS),\
  $(if $(call sdc_ready,$(revision),$(level)),$(call level_dir,$(revision),$(level))/16_sdc.done)))

handoff-sdc: $(HANDOFF_SDC)

# Copy every view into build/handoff/REVISION/LEVEL
# A missing A0 view stops the hand-off with nothing copied. A1 is copied as far as it is
# built, and its missing views are listed.
handoff: handoff-sdc
	@rm -rf $(HANDOFF_DIR)/A0 $(HANDOFF_DIR)/A1
	@missing=0; \
	for pair in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,A0,$(level))); do \
	  if [[ ! -f $${pair%%:*} ]]; then echo "Missing A0 view $${pair%%:*}"; missing=$$((missing + 1)); fi; \
	done; \
	if [[ $$missing -gt 0 ]]; then echo "handoff FAIL: $$missing A0 views missing"; exit 1; fi
	@$(foreach revision,A0 A1,$(foreach level,$(HANDOFF_LEVELS),\
	  $(call copy_views,$(revision),$(level),$(HANDOFF_DIR)/$(revision)/$(level));))
	@echo "handoff: views in $(HANDOFF_DIR)"

# Copy the views of one level that exist, list the others, and note their checksums
# Arguments: revision, level, destination.
define copy_views
copied=0; absent=(); \
for pair in $(call handoff_views,$(1),$(2)); do \
  if [[ -f $${pair%%:*} ]]; then mkdir -p $(3); cp $${pair%%:*} $(3)/$${pair##*:}; copied=$$((copied + 1)); \
  else absent+=($${pair%%:*}); fi; \
done; \
if [[ $$copied -gt 0 ]]; then (cd $(3) && sha256sum * > SHA256SUMS); fi; \
echo "$(1) $(2): $$copied of $$((copied + $${#absent[@]})) views copied to $(3)"; \
for view in "$${absent[@]}"; do echo "  missing $$view"; done
endef

# Compare the GDS of A1 with A0's through V0, every level
xor:
	@mkdir -p $(XOR_DIR)
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  echo "XOR of $$level, A0 against A1"; \
	  $(KLAYOUT_PYTHON) scripts/gds_xor.py --threads $(XOR_THREADS) \
	    $(FLOW)/$$level/hardened/$$level.gds $(FLOW)/$${level}_a1/hardened/$$level.gds 2>&1 | tee $(XOR_DIR)/$$level.log || status=1; \
	done; \
	exit $$status

# Plant a moved cell in a copy of A0's slice GDS and expect the XOR to find it
# An identical copy must pass, and a cut-off copy must fail as unreadable.
XOR_FAULT_GDS ?= $(SLICE_HARDENED)/rxe_slice.gds
XOR_FAULT_INSTANCE ?= pay_ready$$_DFF_P_
XOR_FAULT_DIR := build/checks/xor_fault

# Run the XOR on one copy and compare its exit status and message with those expected
# Arguments: case, copy, expected status, expected message.
define expect_xor
echo "XOR fault $(1)"; \
status=0; \
$(KLAYOUT_PYTHON) scripts/gds_xor.py --threads $(XOR_THREADS) $(XOR_FAULT_DIR)/base.gds $(2) > $(XOR_FAULT_DIR)/$(1).log 2>&1 || status=$$?; \
if [[ $$status -eq $(3) ]] && grep -q -F -- "$(4)" $(XOR_FAULT_DIR)/$(1).log; then \
  echo "PASS $(1): $$(grep -m 1 -F -- "$(4)" $(XOR_FAULT_DIR)/$(1).log)"; \
else \
  echo "FAIL $(1): exit status $$status, expected $(3) and \"$(4)\", see $(XOR_FAULT_DIR)/$(1).log"; failed=$$((failed + 1)); \
fi
endef

check-xor-fault:
	@rm -rf $(XOR_FAULT_DIR)
	@mkdir -p $(XOR_FAULT_DIR)
	cp $(XOR_FAULT_GDS) $(XOR_FAULT_DIR)/base.gds
	cp $(XOR_FAULT_GDS) $(XOR_FAULT_DIR)/copy.gds
	$(KLAYOUT_PYTHON) scripts/gds_move_instance.py $(XOR_FAULT_DIR)/base.gds $(XOR_FAULT_DIR)/moved.gds \
	  --instance '$(XOR_FAULT_INSTANCE)' --sites 1
	head -c $$(($$(stat -c %s $(XOR_FAULT_DIR)/base.gds) / 2)) $(XOR_FAULT_DIR)/base.gds > $(XOR_FAULT_DIR)/cut.gds
	@failed=0; \
	$(call expect_xor,moved,$(XOR_FAULT_DIR)/moved.gds,1,differences on); \
	$(call expect_xor,copy,$(XOR_FAULT_DIR)/copy.gds,0,XOR PASS); \
	$(call expect_xor,cut,$(XOR_FAULT_DIR)/cut.gds,2,XOR FAIL: can't read); \
	echo "xor faults: $$((3 - failed)) passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]
