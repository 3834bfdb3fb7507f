include = "signoff/fte_slice.limits.toml"
design = "designs/fte_slice.json"

[files]
synth = "build/fte_slice/1_synth.v"
odb = "build/fte_slice/6_final.odb"
gds = "build/fte_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fte_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# feedthrough, west side: a neighbour's port register and the channel between the slices
[[timing.port]]
name = "ft_w_*"
input_ns = [0.015, 0.310]
output_ns = [-0.030, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# scan chains, idle in function mode: the top's scan_in port and its wire to a north-row slice
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [-0.030, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# scan chains in shift: the top's half of the period and its wire to a north-row slice
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.7]
output_ns = [-0.030, 5.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# every other port: the top's station register and the channel wire
[[timing.port]]
name = "*"
input_ns = [0.015, 0.722]
output_ns = [-0.030, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Fields of the output words that the interface fixes: the ICMP type (11) and code (1), the zero
# bits above the 7-bit arrival tick and at the top of each word, and bit 2 of the result code,
# which the four result codes never set.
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
    "evict_data[63]", "icmp_data[2]", "icmp_data[4]", "icmp_data[5]", "icmp_data[6]", "icmp_data[7]",
    "icmp_data[9]", "icmp_data[10]", "icmp_data[11]", "icmp_data[12]", "icmp_data[13]", "icmp_data[14]",
    "icmp_data[15]", "icmp_data[90]", "icmp_data[91]", "icmp_data[92]", "icmp_data[93]", "icmp_data[94]",
    "icmp_data[95]", "icmp_data[0]", "icmp_data[1]", "icmp_data[3]", "icmp_data[8]",
]
reason = "fixed fields of the result, eviction notice and ICMP request words (interface, result word, eviction notice and ICMP request tables)"

# Descriptor bits that the slice does not use: key[63:50], which is past the train key, the source
# digest outside its slot field (src[10:3]), and the fragment length.
[[allow]]
what = "unread_input"
names = [
    "disp_data[50]", "disp_data[51]", "disp_data[52]", "disp_data[53]", "disp_data[54]", "disp_data[55]", "disp_data[56]", "disp_data[57]",
    "disp_data[58]", "disp_data[59]", "disp_data[60]", "disp_data[61]", "disp_data[62]", "disp_data[63]",
    "disp_data[64]", "disp_data[65]", "disp_data[66]", "disp_data[75]", "disp_data[76]", "disp_data[77]",
    "disp_data[78]", "disp_data[79]", "disp_data[80]", "disp_data[81]", "disp_data[82]", "disp_data[83]",
    "disp_data[84]", "disp_data[85]", "disp_data[86]", "disp_data[87]", "disp_data[88]", "disp_data[89]",
    "disp_data[90]", "disp_data[91]", "disp_data[92]", "disp_data[93]", "disp_data[94]", "disp_data[95]",
    "disp_data[98]", "disp_data[99]", "disp_data[100]", "disp_data[101]", "disp_data[102]", "disp_data[103]",
    "disp_data[104]", "disp_data[105]", "disp_data[106]", "disp_data[107]", "disp_data[108]", "disp_data[109]",
    "disp_data[110]", "disp_data[111]",
]
reason = "descriptor bits the slice never reads: key[63:50], source digest bits outside the slot, fragment length (interface, descriptor word table)"
