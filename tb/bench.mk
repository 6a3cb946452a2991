.PHONY: reset-edges restart-switch

# reset_alone, reset_sweep and head_switch with the reset edge checker bound into the top and every head
reset-edges:
	sh tb/reset_edges.sh

# link restarts raised as a change to func_lo takes effect, with head 1's select 2 ns late
restart-switch:
	sh tb/restart_switch.sh
