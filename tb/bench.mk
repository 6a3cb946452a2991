.PHONY: reset-edges

# reset_alone, reset_sweep and head_switch with the reset edge checker bound into the top and every head
reset-edges:
	sh tb/reset_edges.sh

