include = "signoff/ntm_top.limits.toml"
name = "ntm_top-$rev"
design = "designs/ntm_top.json"

[vars]
rev = "a0"

[files]
synth = "build/ntm_top/results/asap7/ntm_top/$rev/1_2_yosys.v"
odb = "build/ntm_top/results/asap7/ntm_top/$rev/6_final.odb"
gds = "build/ntm_top/results/asap7/ntm_top/$rev/6_final.gds"

[[macro]]
name = "ntm_probe"
lef = "build/ntm_probe/results/asap7/ntm_probe/$rev/ntm_probe.lef"
gds = "build/ntm_probe/results/asap7/ntm_probe/$rev/6_final.gds"
lib = { slow = "build/ntm_probe/results/asap7/ntm_probe/$rev/ntm_probe_slow.lib", typical = "build/ntm_probe/results/asap7/ntm_probe/$rev/ntm_probe_typical.lib", fast = "build/ntm_probe/results/asap7/ntm_probe/$rev/ntm_probe_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for SDFH cells and stitches its four chains after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["trace_hdr[0]", "trace_hdr[1]", "trace_hdr[2]", "trace_hdr[3]", "trace_hdr[4]", "trace_hdr[63]", "trace_hdr[64]", "trace_hdr[65]", "trace_hdr[66]", "trace_hdr[67]", "trace_hdr[68]", "trace_hdr[69]", "trace_hdr[70]", "trace_hdr[71]", "trace_hdr[72]", "trace_hdr[73]", "trace_hdr[74]", "trace_hdr[75]", "trace_hdr[76]"]
reason = "fixed fields of the trace header (specification, Trace output and credits): address bits 4:0 of a 32-byte flit, opcode 2, length 1 and QoS 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS bit 0 tells SEQ from NONSEQ, which a slave with single-beat register accesses does not need; bit 1 marks a transfer"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["noc_rst_n", "fabric_rst_n"]
reason = "asynchronous reset inputs, each into the two-register reset synchronizer of its clock"

[[crossing]]
scheme = "synchroniser"
from = ["xtrig_in"]
reason = "asynchronous cross-trigger inputs, synchronized into fabric_clk before the edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle", "u_cdc.response_toggle", "u_cdc.fabric_resetting", "u_cdc.reset_ack"]
reason = "sequence bits and reset handshake of the register access crossing, each a level that changes once per access or reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_trigger.xtrig_in_pulse"]
reason = "a rising cross-trigger input is a pulse of one fabric_clk cycle (4 ns), which noc_clk (0.9375 ns) samples at least four times"

[[crossing]]
scheme = "synchroniser"
from = ["u_trigger.xtrig_level"]
reason = "the freeze state for xtrig_out, a level that holds until a rearm written over the bus"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_address", "u_cdc.held_wdata"]
reason = "held from the request until its response; the noc half loads them when the synchronized sequence bit changes"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_error", "u_cdc.response_rdata"]
reason = "change only with the response sequence bit; the AHB slave reads them when the synchronized bit matches its request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_probe_*.scan_in"]
modes = ["func"]
reason = "scan data into the probes' chains moves only while shifting; in func the probes hold scan_en low, so their scan inputs reach no register, and the func SDC leaves their setup untimed"

[[mode]]
name = "func"
sdc = ["constraints/ntm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntm_top_shift.sdc"]

# PORT BUDGETS
# The specification's budgets bind the tap, trace, AHB and cross-trigger ports in the functional mode. The clocks,
# resets and scan ports, and every port in the shift mode, take the project's own: a tenth of the noc_clk period
# at most outside, driven and loaded like the rest.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.09375]
output_ns = [0.0, 0.09375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# COVERAGE
[[coverage.exclude]]
module = "ntm_histogram"
text = ["if (|latency[47:31])"]
reason = "bin 31 by clamping needs a latency of 2^31 noc_clk cycles, over two seconds, which no bench run reaches"

[[coverage.exclude]]
module = "ntm_trace_encoder"
text = ["rsp_latency[23:20] != 4'd0"]
reason = "the 20-bit RSP latency saturates after 2^20 noc_clk cycles, about 45 s of simulation against the bench's 40 s"
