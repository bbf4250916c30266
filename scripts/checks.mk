# ============================================================================
# checks.mk : reset, OCC and scan simulation checks
# ============================================================================

CHECKS_DIR := $(BUILD)/checks

.PHONY: check-reset-x check-occ check-scan

# Each target first runs its bad case, which must fail in the expected place,
# or the check itself is broken. The design's own run comes last and sets
# the target's status.

check-reset-x:
	@mkdir -p $(CHECKS_DIR)
	if python3 scripts/check_reset_x.py --out $(CHECKS_DIR)/reset_x_case \
	    --case tests/cases/reset_link_never_asserted.txt > $(CHECKS_DIR)/reset_x_case.txt 2>&1; then \
	  echo "check_reset_x passed tests/cases/reset_link_never_asserted.txt"; exit 1; \
	fi
	grep -q "^sw_tx_ready .* FAIL" $(CHECKS_DIR)/reset_x_case.txt
	if python3 scripts/check_reset_x.py --out $(CHECKS_DIR)/reset_x_tag_case \
	    --case tests/cases/reset_tag_unloaded.txt > $(CHECKS_DIR)/reset_x_tag_case.txt 2>&1; then \
	  echo "check_reset_x passed tests/cases/reset_tag_unloaded.txt"; exit 1; \
	fi
	grep -q "^pcs_tx_valid .* FAIL" $(CHECKS_DIR)/reset_x_tag_case.txt
	set -o pipefail; python3 scripts/check_reset_x.py --out $(CHECKS_DIR)/reset_x 2>&1 | tee $(CHECKS_DIR)/reset_x.txt

# NETLIST is a gate netlist (1_2_yosys.v, 6_final.v) or a database
# (3_7_detail_place.odb), from which the netlist is written into the run
# folder.
check-occ:
	@test -f "$(NETLIST)" || { echo "check-occ needs NETLIST=<netlist or database>"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	if python3 scripts/check_occ.py $(NETLIST) --out $(CHECKS_DIR)/occ_case \
	    --patterns tests/cases/occ_both_enables.txt > $(CHECKS_DIR)/occ_case.txt 2>&1; then \
	  echo "check_occ passed tests/cases/occ_both_enables.txt"; exit 1; \
	fi
	grep -q "^capture both  *link .* FAIL" $(CHECKS_DIR)/occ_case.txt
	set -o pipefail; python3 scripts/check_occ.py $(NETLIST) --out $(CHECKS_DIR)/occ 2>&1 | tee $(CHECKS_DIR)/occ.txt

# The damaged copy is written from NETLIST in the run folder. A bypassed flop
# must leave its chain, and a flop with scan enable low must fail the shift.
check-scan:
	@test -f "$(NETLIST)" || { echo "check-scan needs NETLIST=<netlist or database>"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	if python3 scripts/check_scan.py $(NETLIST) --out $(CHECKS_DIR)/scan_case \
	    --damage tests/cases/scan_damage.txt > $(CHECKS_DIR)/scan_case.txt 2>&1; then \
	  echo "check_scan passed tests/cases/scan_damage.txt"; exit 1; \
	fi
	grep -q "^FAIL  scan flops on no chain: 1 " $(CHECKS_DIR)/scan_case.txt
	grep -qE "^ +9 .* FAIL$$" $(CHECKS_DIR)/scan_case.txt
	set -o pipefail; python3 scripts/check_scan.py $(NETLIST) --out $(CHECKS_DIR)/scan 2>&1 | tee $(CHECKS_DIR)/scan.txt
