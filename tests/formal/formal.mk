.PHONY: formal formal-fault formal-reclaim formal-reclaim-fault formal-tile-buf formal-tile-buf-fault \
	formal-fifo-reset formal-fifo-reset-fault formal-queue formal-queue-fault formal-drop-reset \
	formal-drop-reset-fault formal-next-valid formal-next-valid-fault formal-tin-clear formal-tin-clear-fault

formal: formal-reclaim formal-tile-buf formal-fifo-reset formal-queue formal-drop-reset formal-next-valid \
	formal-tin-clear

formal-fault: formal-reclaim-fault formal-tile-buf-fault formal-fifo-reset-fault formal-queue-fault \
	formal-drop-reset-fault formal-next-valid-fault formal-tin-clear-fault

# top survivor 24: the mutant's room flags never allow a write that ring_reclaim refuses
formal-reclaim:
	bash tests/formal/run.sh reclaim

# the same proof on a copy whose one-place flag is forced high, which must fail
formal-reclaim-fault:
	bash tests/formal/run.sh reclaim fault

# top survivor 14: the extra writes of tile buffer bank 2 change no read
formal-tile-buf:
	bash tests/formal/run.sh tile_buf

# the same proof with the coder free to read a half it does not hold, which must fail
formal-tile-buf-fault:
	bash tests/formal/run.sh tile_buf fault

# top survivor 27: head 2's link FIFO leaves its core-side reset early without any effect
formal-fifo-reset:
	bash tests/formal/run.sh fifo_reset

# the same proof with the copy's FIFO core side left out of the link reset, which must fail
formal-fifo-reset-fault:
	bash tests/formal/run.sh fifo_reset fault

# top survivors 5 and 94: their states are reachable in ring_arb and pay_fetch alone
formal-queue:
	bash tests/formal/run.sh queue

# a fifth read held in a queue of the real pay_fetch, which its credits forbid
formal-queue-fault:
	bash tests/formal/run.sh queue fault

# head survivor 104: pkt_build's drop, left out of the core reset, falls before requant's first symbol
formal-drop-reset:
	bash tests/formal/run.sh drop_reset

# the same proof with a symbol allowed in the first cycle after the reset, which must fail
formal-drop-reset-fault:
	bash tests/formal/run.sh drop_reset fault

# head survivor 100: link_tx's next_valid, set where it would hold, changes no read and no link word
formal-next-valid:
	bash tests/formal/run.sh next_valid

# the same proof on a copy whose next_valid also stays set when a word is loaded, which must fail
formal-next-valid-fault:
	bash tests/formal/run.sh next_valid fault

# the tile input FIFO's clear handshake: beats read in order from the first beat after each reset
formal-tin-clear:
	bash tests/formal/run.sh tin_clear

# the same with the request answered on mclk without the core, which must fail
formal-tin-clear-fault:
	bash tests/formal/run.sh tin_clear fault
