# Stepping A1

A1_DIR := build/a1
A1_SRC := $(A1_DIR)/src
A1_PATCHES := eco/change_a/rtl.patch eco/change_b/rtl.patch eco/change_a/tb.patch eco/change_b/tb.patch \
  eco/change_a/aligned_workload.patch
A1_MODELS := $(addprefix tb/models/,fakeram_256x128.v fakeram_256x64.v fakeram7_256x256.v fakeram7_2048x39.v \
  ICGx1_ASAP7_75t_R.v)
A1_RESULTS := $(A1_DIR)/results.txt
A1_BLOCK_CYCLES_MAX ?= 257

.PHONY: a1-src test-a1

# Copy the base tree, apply the respin's patches and write A1's cases
# The copy is made again on every call. It takes seconds, and a kept copy could miss a changed patch.
a1-src:
	rm -rf $(A1_SRC) $(A1_DIR)/aligned
	mkdir -p $(A1_SRC)
	cp -r rtl tb model designs $(A1_SRC)/
	for patch in $(A1_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -s -F 0 --no-backup-if-mismatch -d $(A1_SRC) < $$patch; \
	done
	REVISION=A1 python3 $(A1_SRC)/model/gen_cases.py --out $(A1_SRC)/tests/cases > $(A1_DIR)/cases.log
	REVISION=A1 python3 $(A1_SRC)/model/gen_cases.py workload --aligned --out $(A1_DIR)/aligned/tests/cases \
	  >> $(A1_DIR)/cases.log
	@echo "Wrote A1's sources and cases in $(A1_SRC)"

# Sources of one level's bench, from its design file in the A1 copy
a1_sources = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' \
  $(A1_SRC)/designs/$(1).json $(A1_MODELS))

# Every run of the base's bench, then the runs that A1 adds
a1_runs = python3 -c 'import json, sys; \
  runs = [run for name in sys.argv[1:] for run in json.load(open(name))["bench"]["plusargs"]]; \
  print("\n".join(dict.fromkeys(runs)))' designs/$(1).json $(A1_SRC)/designs/$(1).json

# Build one level's bench on the A1 copy
define a1_bench
	@echo "Building the $(1) bench on A1"
	@mkdir -p $(A1_DIR)/$(1)
	@cd $(A1_SRC) && timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --build-jobs $(THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(1)_tb --Mdir $(CURDIR)/$(A1_DIR)/$(1)/obj -o bench $(call a1_sources,$(1)) \
	  > $(CURDIR)/$(A1_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(CURDIR)/$(A1_DIR)/$(1)/build.log; exit 1; }
endef

# Run one bench in a folder and add its result; arguments are level, folder, log name and plusargs
# A run passes only on a clean BENCH PASS with no simulator error.
a1_where = $(if $(filter $(A1_SRC),$(2)),, in $(2))

define a1_run
log=$(CURDIR)/$(A1_DIR)/$(1)/$(3).log; \
	status=0; \
	( cd $(2) && timeout 300 $(CURDIR)/$(A1_DIR)/$(1)/obj/bench $(4) +period_ns=1.0 ) > $$log 2>&1 || status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1 || true); \
	problem=$$(grep -m 1 -E '%Error|Assertion failed' $$log || true); \
	grep -h '^FIGURE' $$log | sed 's/^/    /' || true; \
	if [[ $$status -eq 0 && $$verdict == "BENCH PASS" && -z $$problem ]]; then \
	  echo "PASS $(1) $(4)$(a1_where)" | tee -a $(A1_RESULTS); \
	else \
	  echo "FAIL $(1) $(4)$(a1_where): status $$status, $${verdict:-no verdict}$${problem:+, $$problem}" | tee -a $(A1_RESULTS); \
	fi
endef

# Run every bench run of one level on the A1 copy
define a1_level
	$(call a1_bench,$(1))
	@$(call a1_runs,$(1)) > $(A1_DIR)/$(1)/runs.txt
	@while IFS= read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' =' ',_'); \
	  $(call a1_run,$(1),$(A1_SRC),$$name,$$run); \
	done < $(A1_DIR)/$(1)/runs.txt
endef

# Hold a workload's block_cycles to the target
define a1_block_cycles
	@figure=$$(grep -h '^FIGURE block_cycles' $(A1_DIR)/rxe_top/$(1).log | awk '{print $$3}'); \
	if [[ -n $$figure ]] && awk -v figure=$$figure -v limit=$(A1_BLOCK_CYCLES_MAX) 'BEGIN { exit !(figure <= limit) }'; then \
	  echo "PASS block_cycles $(2): $$figure, at most $(A1_BLOCK_CYCLES_MAX)" | tee -a $(A1_RESULTS); \
	else \
	  echo "FAIL block_cycles $(2): $${figure:-no figure}, at most $(A1_BLOCK_CYCLES_MAX)" | tee -a $(A1_RESULTS); \
	fi
endef

# Both benches on A1, the workload with page-aligned host buffers, and the throughput target
test-a1: a1-src
	@rm -f $(A1_RESULTS)
	$(call a1_level,rxe_slice)
	$(call a1_level,rxe_top)
	@echo "Running the workload with every host buffer on a page edge"
	@$(call a1_run,rxe_top,$(A1_DIR)/aligned,workload_aligned,+test=workload)
	$(call a1_block_cycles,test_workload,host buffers as in the case)
	$(call a1_block_cycles,workload_aligned,host buffers on page edges)
	@echo "test-a1: $$(grep -c '^PASS' $(A1_RESULTS)) passed, $$(grep -c '^FAIL' $(A1_RESULTS)) failed"
	@! grep -q '^FAIL' $(A1_RESULTS)
