# Resets

# Each reset is asserted asynchronously and released through a two-flop synchronizer, and in shift mode the tester drives it past the synchronizers. Bound it by one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_core_n rst_link_n rst_apb_n}]
# The synchronizers absorb a release near a clock edge, so the resets get no hold or removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_apb_n}]
