.PHONY: xcheck xcheck-fault

# four-state check of the control outputs after reset, in Icarus
xcheck:
	bash tests/xcheck/run.sh

# the same check on a copy of the rtl with one reset removed, which must fail
xcheck-fault:
	bash tests/xcheck/run.sh fault

.PHONY: xcheck-netlist-head xcheck-netlist-top xcheck-netlist-fault

HEAD_NETLIST ?= build/fss_head/final/final.v
TOP_NETLIST ?= build/fss_top/final/final.v

# the same check on the routed netlists, with the kit's cell and SRAM models
xcheck-netlist-head:
	bash tests/xcheck/netlist.sh fss_head $(HEAD_NETLIST)

xcheck-netlist-top:
	bash tests/xcheck/netlist.sh fss_top $(TOP_NETLIST) $(HEAD_NETLIST)

# the head netlist with the reset of its lnk_valid register removed, which must fail
xcheck-netlist-fault:
	bash tests/xcheck/netlist.sh fault $(HEAD_NETLIST)
