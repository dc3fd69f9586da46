# Scan flush of each level

SCAN_NETLIST ?= $(FLOW)/rxe_slice/13_final.v
SCAN_DIR ?= $(FLOW)/rxe_slice/scan_flush
SCAN_TOP_NETLIST ?= $(FLOW)/rxe_top/13_final.v
SCAN_TOP_DIR ?= $(FLOW)/rxe_top/scan_flush

.PHONY: check-scan check-scan-top scan-flush scan-flush-top

# Flush the routed levels, building them first
check-scan: $(FLOW)/rxe_slice/13_final.odb
	$(MAKE) --no-print-directory scan-flush

check-scan-top: $(FLOW)/rxe_top/13_final.odb $(FLOW)/rxe_slice/13_final.odb
	$(MAKE) --no-print-directory scan-flush-top

# Flush netlists as they stand, so that a damaged copy can be run without rebuilding it
# The top's chain runs through its own flops and then the four slices, so that flush
# simulates the slice netlist in place of each hardened slice.
scan-flush:
	SCAN_LEVEL=rxe_slice SCAN_NETLIST=$(SCAN_NETLIST) SCAN_DIR=$(SCAN_DIR) \
	  scripts/scan_flush.sh

scan-flush-top:
	SCAN_LEVEL=rxe_top SCAN_NETLIST=$(SCAN_TOP_NETLIST) SCAN_BLOCKS=$(SCAN_NETLIST) \
	  SCAN_DIR=$(SCAN_TOP_DIR) scripts/scan_flush.sh
