include = "signoff/a2a_seq.limits.toml"
design = "design.json"

# release 1.2 targets, beside the specification's limits; the slew bar needs set_max_transition in each SDC
timing.max_slew_ns = 0.256

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 79.0

[files]
synth = "build/a2a_seq/synth/a2a_seq.v"
odb = "build/a2a_seq/final/a2a_seq.odb"
gds = "build/a2a_seq/final/a2a_seq.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.port]]
name = "ahb_*"
modes = ["capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The tester moves scan_en 1.0 to 4.9 ns after a scan_clk rise at the pin (a2a_seq interface, Test modes), and
# the shift SDC counts the window from there, where the controllers sample it. Sign-off reads a port's window
# from the mean clock arrival, which lies at most 350 ps after the pin (the insertion limit), so the same
# window covers 1.0 to 4.5 ns from the mean.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_net"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low; the flow swaps every flop for its scan twin and stitches the chains after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_fifo.g_sync[*].u_wr_pointer.d", "u_tx_fifo.g_sync[*].u_rd_pointer.d", "u_rx_fifo.g_sync[*].u_wr_pointer.d", "u_rx_fifo.g_sync[*].u_rd_pointer.d"]
reason = "FIFO pointers cross in Gray code, one bit into each two-flop sync_bit, bounded below the faster period in the SDC"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_cdc.start_toggle", "u_control_cdc.abort_toggle", "u_control_cdc.status_toggle", "u_control_cdc.status_toggle_seen", "rx_win_toggle"]
reason = "start, abort, status request, status acknowledge and rx window cross as toggles into two-flop sync_bit cells"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_cdc.core_resetting", "u_control_cdc.hclk_resetting"]
reason = "each side's in-reset level crosses into a two-flop sync_bit, and a reset lasts at least four hclk periods, so the level is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_cdc.u_core_reset_sync.u_second"]
reason = "core_in_reset, the hclk side's view of the core reset, returns to clk_core through a two-flop sync_bit, which holds START off until that view has cleared"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.entry_word*", "u_rx_fifo.entry_word*"]
reason = "an entry is written once and read only after its write pointer has passed the reader's synchronizer, so the read select follows the synchronized Gray pointer"

[[crossing]]
scheme = "qualified"
from = ["u_control_cdc.hold_*"]
reason = "the descriptor hold register is loaded with START and taken by the core only on the synchronized start toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_control_cdc.status_hold*"]
reason = "the status snapshot changes only after the previous request has been acknowledged and is captured on the synchronized request toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["rx_win_valid", "rx_win_round*", "rx_win_coll*"]
reason = "the rx window is held while its toggle crosses, and net_rx_port loads it on the synchronized toggle's edge"

# clock controller and clock mux handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_core.u_scan_trigger", "u_clock_net.u_scan_trigger"]
reason = "the capture trigger reaches the PLL side through two falling-edge flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_core.u_scan_enable", "u_clock_net.u_scan_enable"]
reason = "the scan gate's enable is seen closed on the PLL side through two falling-edge flops before the PLL gate may open"

[[crossing]]
scheme = "other"
from = ["u_clock_core.u_pll_enable", "u_clock_net.u_pll_enable"]
reason = "the scan side sees the PLL gate closed through two falling-edge flops, the second being the scan gate's enable, which also takes scan_en; with scan_en held at 0 the first flop feeds nothing, so the check sees one stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ahb.u_enable0", "u_clock_ahb.u_enable1"]
reason = "each side of the hclk mux sees the other gate closed through two falling-edge flops of its own clock, with the static test_mode as select"

[[crossing]]
scheme = "static"
from = ["scan_capture_sel"]
modes = ["func", "shift"]
reason = "scan_capture_sel is static and matters only with a capture trigger, which never comes in func mode; in shift it is set before the capture and held through it, as the interface requires"

# resets in func mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_net_n", "hresetn"]
to = ["u_reset_core.*", "u_reset_net.*", "u_reset_ahb.*"]
modes = ["func"]
reason = "each reset pin clears its reset_sync asynchronously, and the release passes two flops of the domain's clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_net_n", "hresetn"]
to = ["u_clock_core.*", "u_clock_net.*", "u_clock_ahb.*"]
modes = ["func"]
reason = "the controller and hclk mux flops are cleared straight from their reset pin into the functional selection, and in func mode every one of them already has that value at its D input, so the asynchronous release changes no flop"

# resets in shift and capture
[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_net_n", "hresetn"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers pass the pins, which stay high through shift and capture"

# structure
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[22]", "ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[30]"]
reason = "these read-data bits are 0 in the ID value and unused in every other register, so they always read 0"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every access completes with an OKAY response"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "registers sit at word addresses and byte and halfword writes are treated as word writes"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 15, and writes to unused bits are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every access is decoded on its own address and completes with no wait state and an OKAY response, so burst type, protection and SEQ against NONSEQ change nothing"
