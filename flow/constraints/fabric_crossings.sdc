# Resets and clock-domain crossings of twite_fabric, in every mode
#
# Each crossing lands on a synchronizer or is read only after one has shown
# it, so its bound is the skew it may add against the synchronized signal:
# one link_clk period, without the clock trees. Hold across the domains has
# no meaning and is not checked.

# rst_n and link_rst_n assert asynchronously into reset_sync
set async_resets [get_ports {rst_n link_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# Each bridge half sees the other half's reset through a sync_cell
set peer_reset_sync [get_pins -hierarchical {*u_reset_sync.meta_q*/D}]
set_max_delay 1000 -ignore_clock_latency -to $peer_reset_sync
set_false_path -hold -to $peer_reset_sync

# FIFO counts, Gray coded, into the other domain's sync_cell
set count_sync [get_pins -hierarchical {*u_write_count_sync.meta_q*/D *u_read_count_sync.meta_q*/D}]
set_max_delay 1000 -ignore_clock_latency -to $count_sync
set_false_path -hold -to $count_sync

# Bridge phases, Gray coded, into the other half's sync_cell
set phase_sync [get_pins -hierarchical {*u_phase_sync.meta_q*/D}]
set_max_delay 1000 -ignore_clock_latency -to $phase_sync
set_false_path -hold -to $phase_sync

# FIFO words are written in one clock and read into the other half's output
# register only once the synchronized count shows them, so they are stable
# for at least two cycles of the read clock when they are sampled.
set fifo_words [get_cells -hierarchical {*g_word*word_q*}]
# Only the D pins: the scan chain also runs from a word into an output
# register's SI in the same clock, and that path keeps its hold check.
set fifo_readers [get_pins -hierarchical {*u_clk_half.out_flit_q*/D *u_link_half.out_flit_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to $fifo_readers
set_false_path -hold -from $fifo_words -to $fifo_readers
