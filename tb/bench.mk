.PHONY: planted-faults reset-edges reset-edges-fault restart-switch restart-switch-fault

# each directed case on an rtl copy with the fault it was written for
planted-faults:
	sh tb/planted_faults.sh

# reset_alone, reset_sweep and head_switch with the reset edge checker bound into the top and every head
reset-edges:
	sh tb/reset_edges.sh

# reset_alone on rtl copies whose FIFO-side resets come straight from the pins
reset-edges-fault:
	sh tb/reset_edges.sh fault

# link restarts raised as a change to func_lo takes effect, with head 1's select 2 ns late
restart-switch:
	sh tb/restart_switch.sh

# the same with link_restart a one-cycle pulse
restart-switch-fault:
	sh tb/restart_switch.sh fault
