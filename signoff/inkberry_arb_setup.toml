# ----------------------------------------------------------------------
# inkberry_arb_setup.toml  Kit views, modes, supplies and crossings
# ----------------------------------------------------------------------

# reduced stack: technology LEF without M8, M9, V7 and V8
[platform]
lef = [
    "build/platform/lef/asap7_tech_m7.lef",
    "build/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "build/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "build/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]
gds = [
    "build/platform/gds/asap7sc7p5t_28_L_220121a.gds",
    "build/platform/gds/asap7sc7p5t_28_SL_220121a.gds",
    "build/platform/gds/asap7sc7p5t_28_R_220121a.gds",
]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/clock_check_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/clock_check_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# M7 is the top layer of the reduced stack, so the chip grid can meet the
# block's M7 straps only at the block edge. Every strap is fed at its south
# and north ends (y = 0.2 and 155.86 um on a die 156.06 um tall), never
# inside the outline. The straps stand in pairs 0.54 um either side of the
# chip grid's lines, VDD at x = 2.7 + k * 10.8 um and VSS 5.4 um later.
[power]
sources.VDD = [
    ["M7",   2.16,   0.20], ["M7",   2.16, 155.86],
    ["M7",   3.24,   0.20], ["M7",   3.24, 155.86],
    ["M7",  12.96,   0.20], ["M7",  12.96, 155.86],
    ["M7",  14.04,   0.20], ["M7",  14.04, 155.86],
    ["M7",  23.76,   0.20], ["M7",  23.76, 155.86],
    ["M7",  24.84,   0.20], ["M7",  24.84, 155.86],
    ["M7",  34.56,   0.20], ["M7",  34.56, 155.86],
    ["M7",  35.64,   0.20], ["M7",  35.64, 155.86],
    ["M7",  45.36,   0.20], ["M7",  45.36, 155.86],
    ["M7",  46.44,   0.20], ["M7",  46.44, 155.86],
    ["M7",  56.16,   0.20], ["M7",  56.16, 155.86],
    ["M7",  57.24,   0.20], ["M7",  57.24, 155.86],
    ["M7",  66.96,   0.20], ["M7",  66.96, 155.86],
    ["M7",  68.04,   0.20], ["M7",  68.04, 155.86],
    ["M7",  77.76,   0.20], ["M7",  77.76, 155.86],
    ["M7",  78.84,   0.20], ["M7",  78.84, 155.86],
    ["M7",  88.56,   0.20], ["M7",  88.56, 155.86],
    ["M7",  89.64,   0.20], ["M7",  89.64, 155.86],
    ["M7",  99.36,   0.20], ["M7",  99.36, 155.86],
    ["M7", 100.44,   0.20], ["M7", 100.44, 155.86],
    ["M7", 110.16,   0.20], ["M7", 110.16, 155.86],
    ["M7", 111.24,   0.20], ["M7", 111.24, 155.86],
    ["M7", 120.96,   0.20], ["M7", 120.96, 155.86],
    ["M7", 122.04,   0.20], ["M7", 122.04, 155.86],
    ["M7", 131.76,   0.20], ["M7", 131.76, 155.86],
    ["M7", 132.84,   0.20], ["M7", 132.84, 155.86],
    ["M7", 142.56,   0.20], ["M7", 142.56, 155.86],
    ["M7", 143.64,   0.20], ["M7", 143.64, 155.86],
    ["M7", 153.36,   0.20], ["M7", 153.36, 155.86],
    ["M7", 154.44,   0.20], ["M7", 154.44, 155.86],
    ["M7", 164.16,   0.20], ["M7", 164.16, 155.86],
    ["M7", 165.24,   0.20], ["M7", 165.24, 155.86],
    ["M7", 174.96,   0.20], ["M7", 174.96, 155.86],
    ["M7", 176.04,   0.20], ["M7", 176.04, 155.86],
    ["M7", 185.76,   0.20], ["M7", 185.76, 155.86],
    ["M7", 186.84,   0.20], ["M7", 186.84, 155.86],
    ["M7", 196.56,   0.20], ["M7", 196.56, 155.86],
    ["M7", 197.64,   0.20], ["M7", 197.64, 155.86],
    ["M7", 207.36,   0.20], ["M7", 207.36, 155.86],
    ["M7", 208.44,   0.20], ["M7", 208.44, 155.86],
    ["M7", 218.16,   0.20], ["M7", 218.16, 155.86],
    ["M7", 219.24,   0.20], ["M7", 219.24, 155.86],
    ["M7", 228.96,   0.20], ["M7", 228.96, 155.86],
    ["M7", 230.04,   0.20], ["M7", 230.04, 155.86],
]
sources.VSS = [
    ["M7",   7.56,   0.20], ["M7",   7.56, 155.86],
    ["M7",   8.64,   0.20], ["M7",   8.64, 155.86],
    ["M7",  18.36,   0.20], ["M7",  18.36, 155.86],
    ["M7",  19.44,   0.20], ["M7",  19.44, 155.86],
    ["M7",  29.16,   0.20], ["M7",  29.16, 155.86],
    ["M7",  30.24,   0.20], ["M7",  30.24, 155.86],
    ["M7",  39.96,   0.20], ["M7",  39.96, 155.86],
    ["M7",  41.04,   0.20], ["M7",  41.04, 155.86],
    ["M7",  50.76,   0.20], ["M7",  50.76, 155.86],
    ["M7",  51.84,   0.20], ["M7",  51.84, 155.86],
    ["M7",  61.56,   0.20], ["M7",  61.56, 155.86],
    ["M7",  62.64,   0.20], ["M7",  62.64, 155.86],
    ["M7",  72.36,   0.20], ["M7",  72.36, 155.86],
    ["M7",  73.44,   0.20], ["M7",  73.44, 155.86],
    ["M7",  83.16,   0.20], ["M7",  83.16, 155.86],
    ["M7",  84.24,   0.20], ["M7",  84.24, 155.86],
    ["M7",  93.96,   0.20], ["M7",  93.96, 155.86],
    ["M7",  95.04,   0.20], ["M7",  95.04, 155.86],
    ["M7", 104.76,   0.20], ["M7", 104.76, 155.86],
    ["M7", 105.84,   0.20], ["M7", 105.84, 155.86],
    ["M7", 115.56,   0.20], ["M7", 115.56, 155.86],
    ["M7", 116.64,   0.20], ["M7", 116.64, 155.86],
    ["M7", 126.36,   0.20], ["M7", 126.36, 155.86],
    ["M7", 127.44,   0.20], ["M7", 127.44, 155.86],
    ["M7", 137.16,   0.20], ["M7", 137.16, 155.86],
    ["M7", 138.24,   0.20], ["M7", 138.24, 155.86],
    ["M7", 147.96,   0.20], ["M7", 147.96, 155.86],
    ["M7", 149.04,   0.20], ["M7", 149.04, 155.86],
    ["M7", 158.76,   0.20], ["M7", 158.76, 155.86],
    ["M7", 159.84,   0.20], ["M7", 159.84, 155.86],
    ["M7", 169.56,   0.20], ["M7", 169.56, 155.86],
    ["M7", 170.64,   0.20], ["M7", 170.64, 155.86],
    ["M7", 180.36,   0.20], ["M7", 180.36, 155.86],
    ["M7", 181.44,   0.20], ["M7", 181.44, 155.86],
    ["M7", 191.16,   0.20], ["M7", 191.16, 155.86],
    ["M7", 192.24,   0.20], ["M7", 192.24, 155.86],
    ["M7", 201.96,   0.20], ["M7", 201.96, 155.86],
    ["M7", 203.04,   0.20], ["M7", 203.04, 155.86],
    ["M7", 212.76,   0.20], ["M7", 212.76, 155.86],
    ["M7", 213.84,   0.20], ["M7", 213.84, 155.86],
    ["M7", 223.56,   0.20], ["M7", 223.56, 155.86],
    ["M7", 224.64,   0.20], ["M7", 224.64, 155.86],
]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its own reset_sync"

# The ring's register access is a four-phase handshake: the request and the
# acknowledge are levels, each through a sync_2ff. The request's data is
# held from one edge of the request to the other, and the acknowledge's
# data from its rise, or from the fall that a core reset forces, until the
# next access is taken.
[[crossing]]
scheme = "synchroniser"
from   = ["core_busy_reg", "u_reg_file.acknowledge_reg", "u_ring_node.request_reg"]
reason = "levels of the ring access handshake and the core busy level, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.acknowledge_data[*]_reg", "u_reg_file.acknowledge_error_reg"]
reason = "the register file changes the data only when it takes an access and the error flag only in an edge of acknowledge, and the ring node loads both only after its synchronized acknowledge has fallen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_address[*]_reg", "u_ring_node.request_data[*]_reg", "u_ring_node.request_write_reg"]
reason = "held by the ring node while request is high; the register file takes them only when the synchronized request is seen"
