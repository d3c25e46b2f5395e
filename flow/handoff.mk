BUMP_ASSIGNMENT := doc/bump_assignment.csv
BUMP_SCRIPT := flow/top/bump_assignment.py
HANDOFF_DIR ?= build/handoff

# bump assignment from the bump list of the top's grid step
WRITE_BUMP_ASSIGNMENT = python3 $(BUMP_SCRIPT) write --bumps $(TOP_DIR)/bumps.csv --out $(BUMP_ASSIGNMENT)

.PHONY: check-bump-assignment check-bump-assignment-faults

check-bump-assignment:
	python3 $(BUMP_SCRIPT) check --assignment $(BUMP_ASSIGNMENT) --config signoff/vrf_top.layout.toml

# each bad copy must fail with its own message
check-bump-assignment-faults:
	rm -rf $(HANDOFF_DIR)/faults && mkdir -p $(HANDOFF_DIR)/faults
	python3 tests/cases/bump_assignment_fault.py moved $(BUMP_ASSIGNMENT) $(HANDOFF_DIR)/faults/moved.csv
	! python3 $(BUMP_SCRIPT) check --assignment $(HANDOFF_DIR)/faults/moved.csv --config signoff/vrf_top.layout.toml \
	  > $(HANDOFF_DIR)/faults/moved.log 2>&1
	grep "^FAIL VDD site .* is no VDD source" $(HANDOFF_DIR)/faults/moved.log
	grep "^FAIL VDD source .* is no VDD site" $(HANDOFF_DIR)/faults/moved.log
	python3 tests/cases/bump_assignment_fault.py unmarked $(BUMP_ASSIGNMENT) $(HANDOFF_DIR)/faults/unmarked.csv
	! python3 $(BUMP_SCRIPT) check --assignment $(HANDOFF_DIR)/faults/unmarked.csv --config signoff/vrf_top.layout.toml \
	  > $(HANDOFF_DIR)/faults/unmarked.log 2>&1
	grep "^FAIL site .* of net monitor is marked core" $(HANDOFF_DIR)/faults/unmarked.log
	! python3 $(BUMP_SCRIPT) check --assignment $(HANDOFF_DIR)/faults/no_such_file.csv --config signoff/vrf_top.layout.toml \
	  > $(HANDOFF_DIR)/faults/missing.log 2>&1
	grep "^FAIL .*no_such_file.csv: No such file" $(HANDOFF_DIR)/faults/missing.log
	! python3 $(BUMP_SCRIPT) check --assignment $(BUMP_ASSIGNMENT) --config tests/cases/no_such_config.toml \
	  > $(HANDOFF_DIR)/faults/no_config.log 2>&1
	grep "^FAIL tests/cases/no_such_config.toml: No such file" $(HANDOFF_DIR)/faults/no_config.log
