# Resets and straps, asynchronous to every clock in the func and mbist modes

set asynchronous_inputs [get_ports {core_rst_n jtag_trst_n strap_*}]

# TRST must be released at the TAP before the next TCK edge, within the 70 ns that the 30 ns JTAG budget leaves of a
# TCK period, and the boundary register's samples of these pins need the same. The chip reset is released through
# synchronizers that take it in any phase, and the straps stay constant while the chip runs, so neither needs a tighter
# bound.
set_max_delay 70.0 -from $asynchronous_inputs

# Hold is not checked on an asynchronous input
set_false_path -hold -from $asynchronous_inputs
