include = "signoff/fte_top.limits.toml"
design = "designs/fte_top.json"

[files]
synth = "build/fte_top/1_synth.v"
odb = "build/fte_top/6_final.odb"
gds = "build/fte_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fte_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fte_slice"
lef = "build/fte_slice/views/fte_slice.lef"
gds = "build/fte_slice/6_final.gds"
lib = { slow = "build/fte_slice/views/fte_slice_slow.lib", typical = "build/fte_slice/views/fte_slice_typical.lib", fast = "build/fte_slice/views/fte_slice_fast.lib" }
report = "build/signoff/fte_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# clock pins
[[timing.port]]
name = "clk*"
driver = "BUFx2_ASAP7_75t_R"

# asynchronous resets, bounded by set_max_delay from an arrival at the clock edge
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

# scan chains: a tenth of a cycle in function, where they are idle, half the shift period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.091]
output_ns = [0.0, 0.091]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# shift keeps the function budgets on the functional ports
[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "evict_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "icmp_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Scan link between the clock domains: one chain runs from the core's registers through a lockup
# latch into the register port's registers, which end on a port_wdata register, and from there to
# scan_out. Both domains take clk_scan in shift. In function mode scan_en holds off only the scan
# inputs, so that register still drives scan_out, which carries no function data there.
[[crossing]]
scheme = "other"
from = ["port_wdata"]
to = ["scan_out"]
reason = "scan link, which shifts on clk_scan with scan_en high; in function mode the last port_wdata register still drives scan_out, which carries no function data and is not sampled then (integration notes, Scan and test)"

# register port handshake between clk_cfg and clk
[[crossing]]
scheme = "synchroniser"
from = ["port_req", "port_ack"]
reason = "request and acknowledge of the register port, each through a two-flop synchroniser (fte_sync)"

[[crossing]]
scheme = "qualified"
from = ["port_we", "port_addr", "port_wdata"]
reason = "request fields, loaded on the clk_cfg edge on which port_req rises and held until the acknowledge returns; the core captures them on the clk edge after its synchroniser's output rises, at least two clk edges after port_req is first sampled, and the 909 ps bound on these wires has them settled by then"

[[crossing]]
scheme = "qualified"
from = ["port_rdata"]
reason = "read data, held by the core side while port_ack is high, and sampled only after the synchronised acknowledge"

# resets, each into its own reset synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_sync.stage_1"]
modes = ["func"]
reason = "core reset, sampled as data by its reset synchroniser, so that assertion and release both take effect on clk, at the sixth edge after the pin changes"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_port_reset_sync.stage_1"]
modes = ["func"]
reason = "register port reset, sampled as data by its reset synchroniser, so that assertion and release both take effect on clk_cfg, at the third edge after the pin changes"

# The chain that holds the register port's flops crosses from the core's clock tree to the port's
# behind a lockup latch, which the flow adds with the chains.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch on the scan chain between the core and register port clock domains, open while the core side's clock is low"

# Fields of the output words that the interface fixes: the ICMP type (11) and code (1), the zero
# bits above the 7-bit arrival tick and at the top of each word, and bit 2 of the result code.
[[allow]]
what = "constant_output"
names = [
    "res_data[35]", "res_data[38]", "res_data[39]", "res_data[40]",
    "res_data[41]", "res_data[42]", "res_data[43]", "res_data[44]", "res_data[45]", "res_data[46]",
    "res_data[47]", "evict_data[36]", "evict_data[37]", "evict_data[38]",
    "evict_data[39]", "evict_data[40]", "evict_data[41]", "evict_data[42]", "evict_data[43]", "evict_data[44]",
    "evict_data[45]", "evict_data[46]", "evict_data[47]", "evict_data[48]", "evict_data[49]", "evict_data[50]",
    "evict_data[51]", "evict_data[52]", "evict_data[53]", "evict_data[54]", "evict_data[55]", "evict_data[56]",
    "evict_data[57]", "evict_data[58]", "evict_data[59]", "evict_data[60]", "evict_data[61]", "evict_data[62]",
    "evict_data[63]", "icmp_data[0]", "icmp_data[1]", "icmp_data[2]", "icmp_data[3]", "icmp_data[4]",
    "icmp_data[5]", "icmp_data[6]", "icmp_data[7]", "icmp_data[8]", "icmp_data[9]", "icmp_data[10]",
    "icmp_data[11]", "icmp_data[12]", "icmp_data[13]", "icmp_data[14]", "icmp_data[15]", "icmp_data[90]", "icmp_data[91]", "icmp_data[92]", "icmp_data[93]", "icmp_data[94]", "icmp_data[95]",
]
reason = "fixed fields of the result, eviction notice and ICMP request words (interface, result word, eviction notice and ICMP request tables)"

# Descriptor bits that no level reads (key[63:50], the source digest between the slice and slot
# fields, the fragment length) and the byte offset within a register word.
[[allow]]
what = "unread_input"
names = [
    "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]",
    "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]",
    "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]",
    "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]",
    "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]",
    "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]",
    "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]",
    "desc_data[110]", "desc_data[111]", "cfg_addr[0]", "cfg_addr[1]",
]
reason = "descriptor bits that neither level uses and the two low bits of the word-aligned register address (interface, descriptor word and register port tables)"
