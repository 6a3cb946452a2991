.PHONY: scan-sim-head scan-sim-top scan-sim-fault

HEAD_NETLIST ?= build/fss_head/final/final.v
TOP_NETLIST ?= build/fss_top/final/final.v

# shift through every scan chain of the routed netlists, in icarus
scan-sim-head:
	python3 tests/scan/scan_sim.py --top fss_head --chains 2 --out build/netsim/scan/fss_head $(HEAD_NETLIST)

scan-sim-top:
	python3 tests/scan/scan_sim.py --top fss_top --chains 12 --out build/netsim/scan/fss_top $(TOP_NETLIST) $(HEAD_NETLIST)

# a cut chain and a scan enable tied low, each in a copy of the head, which must fail
scan-sim-fault:
	bash tests/scan/fault.sh $(HEAD_NETLIST)
