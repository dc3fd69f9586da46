# Sign-off of every level

SIGNOFF_DIR := $(FLOW)/signoff
SIGNOFF_SUMMARY := $(SIGNOFF_DIR)/summary.txt
OWN_DIR := $(SIGNOFF_DIR)/own
OWN_SUMMARY := $(OWN_DIR)/summary.txt
TOP_FINAL ?= $(FLOW)/rxe_top/13_final.odb
SLICE_FINAL := $(FLOW)/rxe_slice/13_final.odb
FLAT_LEVEL ?= rxe_top
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff

.PHONY: signoff own-checks check-final check-flat top-backend

# Run one step, keep its log and add its result to a summary
# Arguments: summary, log folder, step name, command.
define step
@echo "$(3): started"
@mkdir -p $(2)
@if ( $(4) ) > $(2)/$(3).log 2>&1; then \
  echo "PASS $(3)" | tee -a $(1); \
else \
  echo "FAIL $(3), see $(2)/$(3).log" | tee -a $(1); \
  grep -E '^(FAIL|SIGNOFF|make: \*\*\*|rxe_top:)' $(2)/$(3).log | head -n 12 | sed 's/^/    /'; \
fi
endef

# Run signoff on one level and pass only on its PASS verdict
# An OPEN verdict leaves the level unsigned, so it fails here too.
SIGNOFF_JOBS ?= $(THREADS)
signoff_level = signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -j $(SIGNOFF_JOBS) | tee $(SIGNOFF_DIR)/$(1).txt; \
  tail -n 1 $(SIGNOFF_DIR)/$(1).txt | grep -q '^SIGNOFF PASS'

# Stop until the top has back-end targets
top-backend:
	@status=0; $(MAKE) --no-print-directory -q top-hardened > /dev/null 2>&1 || status=$$?; \
	if [[ $$status -eq 2 ]]; then \
	  echo "rxe_top: no target top-hardened yet; the back end (make top-route) has no GDS or views stage"; \
	  exit 1; \
	fi
	$(MAKE) --no-print-directory top-hardened

# Build every level, sign each off, then run the own checks
# The top's front end, which needs only the placed slice, runs beside the slice's back end, the
# slice's sign-off and its A1 beside the top's back end, which needs only the slice's GDS and
# views, and the own checks beside the top's sign-off and its A1. The top's detailed route peaks
# at 28 GB, so no more than one slice route may run beside it on a 48 GB machine.
.PHONY: signoff-slice-level signoff-top-build signoff-top-level signoff-own
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),rxe_slice.build,$(MAKE) --no-print-directory -j2 slice-hardened $(FLOW)/rxe_top/8_stitch.odb)
	@$(MAKE) --no-print-directory -j2 signoff-slice-level signoff-top-build
	@$(MAKE) --no-print-directory -j2 signoff-top-level signoff-own
	@echo "signoff: $$(grep -c '^PASS' $(SIGNOFF_SUMMARY)) passed, $$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)) failed"
	@! grep -q '^FAIL' $(SIGNOFF_SUMMARY)

# Each level's A1 is built by ECO from its signed-off A0 and signed off after it
signoff-slice-level:
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),rxe_slice.signoff,$(call signoff_level,rxe_slice))
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),rxe_slice_a1.build,$(MAKE) --no-print-directory slice-a1)
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),rxe_slice_a1.signoff,$(call signoff_level,rxe_slice_a1))

signoff-top-build:
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),rxe_top.build,$(MAKE) --no-print-directory top-backend)

signoff-top-level:
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),rxe_top.signoff,$(call signoff_level,rxe_top))
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),rxe_top_a1.build,$(MAKE) --no-print-directory top-a1)
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),rxe_top_a1.signoff,$(call signoff_level,rxe_top_a1))

signoff-own:
	$(call step,$(SIGNOFF_SUMMARY),$(SIGNOFF_DIR),own-checks,$(MAKE) --no-print-directory own-checks)

# Own checks on what is built
# Each stage database is named old (-o), so that no stage is rebuilt here.
own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_SUMMARY)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),scan-flush,$(MAKE) --no-print-directory scan-flush)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),scan-flush-top,$(MAKE) --no-print-directory scan-flush-top)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),xreset,XRESET_DIR=$(OWN_DIR)/xreset $(MAKE) --no-print-directory check-xreset)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),floorplan,$(MAKE) --no-print-directory -o $(FLOW)/rxe_slice/5_place.odb \
	  -o $(FLOW)/rxe_top/5_place.odb check-floorplan)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),final,$(MAKE) --no-print-directory check-final)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),flat,$(MAKE) --no-print-directory check-flat)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),xor,$(MAKE) --no-print-directory xor)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),xor-fault,$(MAKE) --no-print-directory check-xor-fault)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),test-a1,$(MAKE) --no-print-directory test-a1)
	$(call step,$(OWN_SUMMARY),$(OWN_DIR),handoff,$(MAKE) --no-print-directory handoff)
	@echo "own-checks: $$(grep -c '^PASS' $(OWN_SUMMARY)) passed, $$(grep -c '^FAIL' $(OWN_SUMMARY)) failed"
	@! grep -q '^FAIL' $(OWN_SUMMARY)

# SLVT share, spares, utilization, channels and clock arrival on the final databases
check-final:
	BLOCK_DIR=$(FLOW) openroad -python -threads 2 scripts/check_final.py $(SLICE_FINAL) $(TOP_FINAL)

# Setup, hold and check coverage of the whole hierarchy, one mode and corner a session
# Each session reads the clock-gate views that the top's timing sessions read.
check-flat: $(GATE_LIB_DIR)/views.done
	@mkdir -p $(OWN_DIR)/flat
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(OWN_DIR)/flat/$(FLAT_LEVEL)_$${mode}_$${corner}.log; \
	    echo "Flat timing, $$mode at $$corner"; \
	    session=0; \
	    FLOW=$(FLOW) LEVEL=$(FLAT_LEVEL) MODE=$$mode CORNER=$$corner OUT=$(OWN_DIR)/flat GATE_LIB_DIR=$(GATE_LIB_DIR) \
	      timeout 3600 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $$log 2>&1 || session=1; \
	    grep -E '^(Flat|Loaded|Register|Timing check|PASS|FAIL)' $$log || true; \
	    if [[ $$session -ne 0 ]]; then \
	      status=1; \
	      grep -q '^FAIL flat' $$log || echo "FAIL flat $$mode $$corner: the session stopped, see $$log: $$(grep -m 1 '^Error' $$log)"; \
	    elif ! grep -q "^PASS flat $(FLAT_LEVEL) $$mode $$corner$$" $$log; then \
	      status=1; \
	      echo "FAIL flat $$mode $$corner: no result, see $$log"; \
	    fi; \
	  done; \
	done; \
	exit $$status
