# protocol models, checked with rumur; run outside CI (make model, make model-faults)

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_CHECK := sh $(MODEL_SRC)/check.sh
MODEL_NAMES := ring_msgs ring_pipe link_gbn

# planted faults: name, model, and the constant that plants it with its value
model_fault_list := \
	msgs_skip_order:ring_msgs:FAULT:1 \
	msgs_pass_on_issue:ring_msgs:FAULT:2 \
	msgs_no_interlock:ring_msgs:FAULT:3 \
	msgs_clear_early:ring_msgs:FAULT:4 \
	msgs_stale_idle:ring_msgs:FAULT:5 \
	msgs_reclaim_passes:ring_msgs:FAULT:6 \
	msgs_join_at_once:ring_msgs:FAULT:7 \
	msgs_commit_in_switch:ring_msgs:FAULT:8 \
	msgs_two_phase:ring_msgs:FAULT:9 \
	msgs_cfg_not_first:ring_msgs:FAULT:10 \
	pipe_pass_on_issue:ring_pipe:FAULT:1 \
	pipe_any_entry_bids:ring_pipe:FAULT:2 \
	pipe_shallow_queue:ring_pipe:FAULT:3 \
	pipe_bound_4_per_read:ring_pipe:LAT_STEP:2 \
	link_no_room:link_gbn:FAULT:1 \
	link_free_on_pins:link_gbn:FAULT:2 \
	link_stale_answers:link_gbn:FAULT:3 \
	link_send_partial:link_gbn:FAULT:4 \
	link_no_tile_discard:link_gbn:FAULT:5 \
	link_late_drop:link_gbn:FAULT:6 \
	link_small_sequence:link_gbn:NSEQ:5

.PHONY: model model-faults model-tools

# rumur comes from the distribution
model-tools:
	@command -v rumur > /dev/null || apt-get install -y rumur

model: model-tools
	@status=0; \
	for name in $(MODEL_NAMES); do \
		$(MODEL_CHECK) $(MODEL_SRC)/$$name.m $$name $(MODEL_OUT) pass || status=1; \
	done; \
	exit $$status

# every planted fault must be caught; each is a copy in build/model/faults with one constant changed
model-faults: model-tools
	@status=0; \
	for entry in $(model_fault_list); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		$(MODEL_CHECK) $(MODEL_SRC)/$$2.m $$1 $(MODEL_OUT)/faults fail $$3 $$4 || status=1; \
	done; \
	exit $$status
