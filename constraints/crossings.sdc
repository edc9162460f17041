# Clock-domain crossings

# Every crossing between clk_core, clk_link and clk_apb gets a bound of one core period, the data as well as the
# pointer or toggle that releases it, so data never arrives later than its pointer or toggle.
set crossing_bound 1111

# core and link FIFOs
set write_pointers [get_cells *.wr_gray*]
set write_pointer_syncs [get_cells *.u_wr_ptr_sync.meta*]
set read_pointers [get_cells *.rd_gray*]
set read_pointer_syncs [get_cells *.u_rd_ptr_sync.meta*]
set fifo_words [get_cells *.storage*]
set fifo_outputs [get_cells *.rd_data*]

# The write pointer is Gray coded and enters the read clock through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $write_pointers -to $write_pointer_syncs
# A synchronizer input has no hold requirement.
set_false_path -hold -from $write_pointers -to $write_pointer_syncs

# The read pointer is Gray coded and enters the write clock through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from $read_pointers -to $read_pointer_syncs
# A synchronizer input has no hold requirement.
set_false_path -hold -from $read_pointers -to $read_pointer_syncs

# A word is read only after its write pointer has passed the synchronizer, so it is stable when the read clock takes it.
set_max_delay -ignore_clock_latency $crossing_bound -from $fifo_words -to $fifo_outputs
# A stable word has no hold requirement.
set_false_path -hold -from $fifo_words -to $fifo_outputs
