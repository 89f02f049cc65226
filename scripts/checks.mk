# ==============================================================================
# checks.mk : scan, four-state, area and cell checks
# ==============================================================================

PYTHON ?= python3

FINAL_ODB      ?= build/flow/6_final.odb
FINAL_NETLIST  ?= build/flow/6_final.v
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_CHAINS    ?= build/flow/scan_chains.tsv
OWN_BUILD      ?= build/ownchecks
XPROP_FILELIST ?= rtl/files.f

OWN_CHECKS ?= check-scan check-xprop check-hold-share check-utilization check-cells-final

.PHONY: own-checks check-scan check-xprop check-hold-share check-utilization check-cells-final

own-checks: $(OWN_CHECKS)

# ------------------------------------------------------------------------------
# Scan shift through every chain, 25 MHz on clk and reg_clk
# ------------------------------------------------------------------------------

# SCAN_CHAINS= leaves out the comparison with the flow's chain table
check-scan:
	$(PYTHON) scripts/check_scan.py $(SCAN_NETLIST) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) \
	  --work $(OWN_BUILD)/scan --jobs 2

# ------------------------------------------------------------------------------
# Unknown control outputs after reset, RTL in Icarus
# ------------------------------------------------------------------------------

check-xprop:
	$(PYTHON) scripts/check_xprop.py --filelist $(XPROP_FILELIST) --work $(OWN_BUILD)/xprop

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

check-hold-share:
	$(PYTHON) scripts/check_area.py hold-share $(FINAL_ODB)

check-utilization:
	$(PYTHON) scripts/check_area.py utilization $(FINAL_ODB)

# check_cells.py prints its own counts, which become figures here
check-cells-final: build/platform/removed_cells.tsv
	@mkdir -p $(OWN_BUILD)
	@if [ ! -f $(FINAL_NETLIST) ]; then \
	  echo "check-cells-final: $(FINAL_NETLIST) is missing"; echo "check-cells-final: FAIL"; exit 1; fi
	@$(PYTHON) scripts/check_cells.py $(FINAL_NETLIST) > $(OWN_BUILD)/cells_final.log 2>&1; status=$$?; \
	  cat $(OWN_BUILD)/cells_final.log; \
	  sed -n 's/^.*: \([0-9]*\) cells, \([0-9]*\) excluded$$/FIGURE final_kit_instances \1\nFIGURE excluded_cells \2/p' \
	    $(OWN_BUILD)/cells_final.log; \
	  if [ $$status -eq 0 ]; then echo "check-cells-final: PASS"; \
	  else echo "check-cells-final: FAIL"; exit 1; fi
