.PHONY: xcheck xcheck-fault

# four-state check of the control outputs after reset, in Icarus
xcheck:
	bash tests/xcheck/run.sh

# the same check on a copy of the rtl with one reset removed, which must fail
xcheck-fault:
	bash tests/xcheck/run.sh fault
