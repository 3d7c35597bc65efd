include = "signoff/kourou_udc_125.limits.toml"
design = "design.json"

# The gate-level runs take up to about 40 minutes each at 8 us of chip time a second
patience = 2

# The chip after its timing ECO; the ECO itself reads the parasitics of 6_final (-D layout=6_final)
[vars]
layout = "7_eco"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"

# The kit's views with the pad ring's: I/O cells, corners, fillers and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# Pads' own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# Power over the testbench's workload window alone, where every tag is outstanding and both buffer ports stream.
# The SRAM Liberty prices a clock edge by A_MEN, A_WEN and A_REN together, and the power analysis multiplies their
# separate duties, so an access costs nearly nothing there. Each SRAM therefore gets the access power of the busiest
# instance of its kind, from its counted reads and writes in the window (make power-integrity holds these to the count).
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.080
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 0.006

# Sector buffer banks and the status SRAM
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Task context SRAMs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan flops, lock-up latches and chain ends come with the layout
[[inserted]]
hold = { scan_en = 0, "u_pads.u_pad_n03_utmi_data_15/c2p_en" = 0, "u_pads.u_pad_n04_utmi_data_14/c2p_en" = 0, "u_pads.u_pad_n05_utmi_data_13/c2p_en" = 0, "u_pads.u_pad_n06_utmi_data_12/c2p_en" = 0, "u_pads.u_pad_n08_utmi_data_11/c2p_en" = 0, "u_pads.u_pad_n09_utmi_data_10/c2p_en" = 0, "u_pads.u_pad_n10_utmi_data_9/c2p_en" = 0, "u_pads.u_pad_n11_utmi_data_8/c2p_en" = 0 }
ports = ["utmi_data[8]", "utmi_data[9]", "utmi_data[10]", "utmi_data[11]", "utmi_data[12]", "utmi_data[13]", "utmi_data[14]", "utmi_data[15]"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; in test mode the eight scan outputs leave on utmi_data[15:8], whose placeholder nets (u_core.u_bsr.scan_out) the RTL ties low, and the pads read them back into the packet engine and the boundary register, so these eight pads are compared as inputs alone, their drivers held off"

# Output pads drive the 8 pF board load, beyond the limits in their Liberty but inside its tables
[[timing.macro_pin]]
name = ["*/pad"]
reason = "the board's 8 pF load on an output pad passes the pad's own capacitance limit and stays inside its 10 pF tables"

# Boundary register samples on TCK, taken first so that no other entry claims them
[[crossing]]
scheme = "other"
from = ["core_clk", "core_rst_n", "strap_*", "utmi_*", "emmc_*", "u_core.*"]
to = ["u_core.u_bsr.shift_stage"]
reason = "SAMPLE and EXTEST capture the pads and the functional outputs on TCK; IEEE 1149.1 takes no stable value from a running pin, and the bench reads the captured pads with the functional clocks stopped"

# In EXTEST and CLAMP the functional logic behind the pads is not in use
[[crossing]]
scheme = "other"
from = ["utmi_*", "emmc_*", "u_core.u_bsr.*"]
modes = ["tap"]
reason = "the pads carry the boundary register's values and TCK-timed inputs, which the running functional registers sample without meaning; nothing they hold is used until the TAP leaves EXTEST or CLAMP and the chip is reset"

# Chip reset: asserted at once, released through a reset synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist", "tap"]
reason = "asynchronous chip reset, released through two-stage reset synchronizers on core_clk and utmi_clk; on core_clk each region's release stage then takes the synchronizer's output one cycle later, inside the one clock"

# In scan mode every domain's reset comes straight from the pad through the test multiplexers
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test mode takes each domain's reset from the pad through the test multiplexers of the reset synchronizers and of the core regions' release stages, so that a shifted value never resets a domain; the tester holds the pad through shift and capture"

# TAP reset
[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 TRST clears the TAP controller at once; TCK is idle while it is asserted, and a board pull-down holds it at power-up"

# Board straps
[[crossing]]
scheme = "static"
from = ["strap_*"]
reason = "board straps, held for the whole of operation"

# Line state into the core-side monitor
[[crossing]]
scheme = "synchroniser"
from = ["utmi_linestate"]
to = ["u_core.u_linemon.*"]
reason = "line state sampled on core_clk through two-stage synchronizers, because the PHY may stop utmi_clk in suspend"

# In scan mode the packet engine runs on core_clk
[[crossing]]
scheme = "other"
from = ["utmi_linestate"]
to = ["u_core.u_usb.u_line.line"]
modes = ["shift"]
reason = "in scan mode the tester drives the line state in step with core_clk, which then also clocks the packet engine's line register"

# Suspend and PHY reset levels from the core domain
[[crossing]]
scheme = "other"
from = ["u_core.u_linemon.utmi_suspend_n", "u_core.u_linemon.utmi_reset"]
to = ["utmi_suspend_n", "utmi_reset"]
reason = "levels from core_clk registers that the PHY takes with its clock stopped (suspend) or not yet running (reset); each holds for milliseconds, far beyond the PHY's own sampling"

# Gray pointers of the crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cdc.u_rx_fifo.write_gray", "u_core.u_cdc.u_rx_fifo.read_gray", "u_core.u_cdc.u_ev_fifo.write_gray", "u_core.u_cdc.u_ev_fifo.read_gray", "u_core.u_cdc.u_cev_fifo.write_gray", "u_core.u_cdc.u_cev_fifo.read_gray", "u_core.u_cdc.u_tx_fifo.write_gray", "u_core.u_cdc.u_tx_fifo.release_gray"]
reason = "Gray-coded FIFO pointers, one bit changing a step, each bit through its own two-stage synchronizer"

# Flush handshake, OUT-ready levels and the suspend request
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cdc.u_flush.request_q", "u_core.u_cdc.u_flush.ack", "u_core.u_cdc.u_flush.need", "u_core.u_cdc.out_ready_q", "u_core.u_usb.u_line.suspend_req"]
reason = "levels held until the other side answers (flush request and acknowledge, OUT ready) or for milliseconds (suspend request), each through a two-stage synchronizer"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_cdc.u_rx_fifo.g_row*.row_data", "u_core.u_cdc.u_ev_fifo.g_row*.row_data", "u_core.u_cdc.u_cev_fifo.g_row*.row_data", "u_core.u_cdc.u_tx_fifo.g_row*.row_data"]
reason = "FIFO words, written before the Gray write pointer that shows them crosses, and read only behind the synchronized pointer"

# Memory BIST control into the core clock and status back to TCK
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist.control", "u_core.u_bist.u_march.done", "u_core.u_bist.u_march.running", "u_core.u_bist.u_march.fail"]
reason = "MBIST_CONTROL bits held by the update stage while the sequencer runs, and status levels that the TAP reads after done; each bit through a two-stage synchronizer, the start taken one cycle after the mask has settled"

# eMMC input captures into the core clock
[[crossing]]
scheme = "other"
from = ["u_core.u_emmc.capture_dat", "u_core.u_emmc.falling_capture_dat", "u_core.u_emmc.capture_cmd"]
to = ["u_core.u_emmc.u_dat.dat_in_q", "u_core.u_emmc.u_cmd.cmd_in_q"]
reason = "the returned clock is emmc_clk brought back through its pad, so it follows the core clock at a fixed phase; each capture holds its bit for 32 ns, and the core registers take it only two core cycles after the core edge that made its emmc_clk edge, which the assertion transfer_two_after_edge holds and a set_max_delay of 6.0 ns times"
# The host's own drive seen by the captures
[[crossing]]
scheme = "other"
from = ["u_core.u_emmc.falling_launch_dat_out", "u_core.u_emmc.falling_launch_dat_oe", "u_core.u_emmc.falling_launch_cmd_out", "u_core.u_emmc.falling_launch_cmd_oe"]
to = ["u_core.u_emmc.capture_dat", "u_core.u_emmc.falling_capture_dat", "u_core.u_emmc.capture_cmd"]
reason = "while the host drives CMD or DAT the pads return its own bits to the captures, and the receivers skip every bit taken while the host drives, so nothing captured then is used"

# eMMC registers clocked apart from the core tree for the pins' timing
[[timing.offset]]
name = ["u_core.u_emmc.falling_launch_*"]
reason = "the eMMC outputs launch on the falling core edge half a core cycle after each emmc_clk edge, so their registers' clock comes half a period after the core registers' and their pins are timed against emmc_clk at the pin"

[[timing.offset]]
name = ["u_core.u_emmc.capture_*", "u_core.u_emmc.falling_capture_*"]
reason = "the eMMC captures take the returned clock, or core_clk in scan mode and under the TAP, through the capture clock multiplexer and its own tree, and the falling-edge ones through an inverter after it, so their clock comes later than the core registers'; the scan inputs' 12 ns budget is met with it"

# Registers whose next state synthesis rewrote
[[retimed]]
registers = ["u_core.u_msc.u_tx.byte_total*", "u_core.u_msc.u_tx.word_total*", "u_core.u_stat.meta_check*"]
reason = "synthesis rewrote the next state of the transmit sequencer's IU length registers and of the status ring's sense flags from values that no reachable state gives them; sign-off's register-by-register comparison from matching start states finds 22 of their bits different, while the equivalence check of the placed netlist against the RTL (make equiv) proves them equal"

# Task table registers whose next state synthesis rewrote in release 2.0
[[retimed]]
registers = ["u_core.u_task.done*", "u_core.u_task.eligible*", "u_core.u_task.u_din.place_last*"]
reason = "release 2.0's synthesis rewrote the next state of the task table's done and eligible flags and of the data-in path's place_last from values that no reachable state gives them; sign-off's register-by-register comparison from matching start states finds 34 of their bits different (first whole run closure_2_0a), while the equivalence check of the placed netlist against the RTL (make equiv) proves them equal"

# Lock-up latches where a scan chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that changes clock tree passes a sg13g2_dllrq_1 lock-up latch, so shift hold holds across the trees"

# Assertion checkers of the RTL
[[fault]]
patch = "tests/faults/status_latency.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/oldest_pick.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/emmc_capture.patch"
fails = "bench"

# The status read after a bus-setup switch
[[fault]]
patch = "tests/faults/ignore_switch_error.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_switch_error_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_any_bit.patch"
fails = "bench"

# A task discard's argument and the device's GET_STATUS, both seen at the pins
[[fault]]
patch = "tests/faults/discard_argument_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/device_status_stall.patch"
fails = "bench"

# Own checks on the routed chip, each on a bad input planted in the copy. The commands pass make -o for the routed
# database, because its rule reaches back to this file and to the timing ECO, which must never run in a copy.
[[fault]]
name = "clock_trunk_no_rule"
build = "sed -i '/u_pad_s01_core_clk p2c/s/ + NONDEFAULTRULE clock_trunk//' build/flow/7_eco.def"
command = "make -o build/flow/7_eco.odb clock-check"
says = "CLOCK TRUNK FAIL"
needs = ["build/flow/7_eco.odb", "build/flow/7_eco.def"]

[[fault]]
name = "signal_layers_pin"
build = "sed -i '/^    - core_clk + NET core_clk /,/;$/s/FIXED ( [0-9-]* [0-9-]* )/FIXED ( 1300000 1300000 )/' build/flow/7_eco.def"
command = "make -o build/flow/7_eco.odb signal-layers"
says = "SIGNAL LAYERS FAIL"
needs = ["build/flow/7_eco.def"]

[[fault]]
patch = "tests/faults/utilization_limit.patch"
command = "make -o build/flow/7_eco.odb utilization-check"
says = "above 50.0%"
needs = ["build/flow/7_eco.odb"]

[[fault]]
name = "current_density_spike"
build = "sed -i '2s/[^,]*$/0.5/' tests/current_sample/ir/VDD.current.csv"
command = "make current-density SIGNOFF_OUT=tests/current_sample"
says = "CURRENT DENSITY FAIL"
needs = ["build/flow/7_eco.def"]

[[fault]]
name = "scan_length_off_by_one"
build = "awk '$1 == \"chain\" && $2 == 3 { $3 -= 1 } 1' build/flow/scan_chains.txt > chains.txt && mv chains.txt build/flow/scan_chains.txt"
command = "make scan-check"
says = "SCAN FAIL"
needs = ["build/flow/7_eco.v"]

[[fault]]
patch = "tests/faults/termselect_reset.patch"
command = "make x-check"
says = "X CHECK FAIL"
needs = ["build/flow/7_eco.v"]

# The memory BIST run alone, the shorter of the two netlist runs
[[fault]]
name = "netlist_bist_stuck_bit"
build = '''sed -i "/u_buf.bank\[0\].u_mem.u_macro /,/);/s/A_BIST_DIN({[^,]*,/A_BIST_DIN({1'b0,/" build/flow/7_eco.v'''
command = "make netlist-bench NETLIST_RUNS=mbist"
says = "errors in test mbist"
needs = ["build/flow/7_eco.v"]

# Revision bit 0 moved from its tie-low to its tie-high cell of the final netlist: version 5h, IDCODE 54B55FFDh
[[fault]]
name = "revision_bit_jtag"
build = "make revision-fault-netlist GATE_NETLIST=build/flow/7_eco.v REVISION_FAULT_NETLIST=build/flow/7_eco.v"
command = "make -o build/flow/7_eco.odb netlist-bench NETLIST_RUNS=jtag"
says = "IDCODE 54b55ffd"
needs = ["build/flow/7_eco.v"]

[[fault]]
name = "revision_bit_bsdl"
build = "make revision-fault-netlist GATE_NETLIST=build/flow/7_eco.v REVISION_FAULT_NETLIST=build/flow/7_eco.v"
command = "make -o build/flow/7_eco.odb bsdl-check"
says = "IDCODE bit 28 is 1, expected 0"
needs = ["build/flow/7_eco.v"]

# Spare-cell islands on the routed layout: island 07's NAND2 input cut from its tie net
[[fault]]
name = "island_tie_cut"
build = "make -o build/flow/7_eco.odb island-fault ISLAND_FAULT_FROM=build/flow/7_eco.odb ISLAND_FAULT_DB=build/flow/7_eco.odb"
command = "make -o build/flow/7_eco.odb check-islands"
says = "FAIL spare_07_nand2_0 A is on nothing"
needs = ["build/flow/7_eco.odb"]
