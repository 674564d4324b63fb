# rel_top sign-off configuration
include = "signoff/rel_top.limits.toml"
design = "designs/rel_top.json"
# every tool's time-out, four times over: the top's decks read all eight partitions flat
patience = 4

# Partition views, written by make top-abstract
[vars]
views = "build/rel_slice_views"
slice_gds = "build/rel_slice/6_final.gds"

[files]
synth = "build/rel_top/1_synth.v"
odb = "build/rel_top/6_final.odb"
gds = "build/rel_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rel_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rel_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rel_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rel_top_bist.sdc"]

# The partitions, hardened
[[macro]]
name = "rel_slice"
lef = "$views/rel_slice.lef"
lib = { slow = "$views/rel_slice_SS.lib", typical = "$views/rel_slice_TT.lib", fast = "$views/rel_slice_FF.lib" }
gds = "$slice_gds"

# The memories inside them
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Scan lockup latches between the partitions' chains
[[allow]]
what = "latch"
names = ["g_scan_partition*u_lockup.u_latch"]
reason = "each partition's scan output waits half a cycle for the next partition's clock"

# Scan: the top's flops join the eight chains behind the partitions' chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and are stitched after placement, between the east partition's lockup latches and scan_out"

# AXI4-Lite bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
  "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the specification ignores awprot and arprot, and every writable field lies in bits 7:0, so only wstrb[0] and wdata[7:0] are read"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_reg_n"]
modes = ["func", "bist"]
reason = "asynchronous reset inputs, each taken as data into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the synchronizers, and the tester drives the resets on the port clock"

# Ports at speed that the specification leaves to the implementation
[[timing.port]]
name = "clk"
modes = ["func", "capture", "bist"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_phase"                 # on the core clock, from a register by the pin
modes = ["func", "capture", "bist"]
output_ns = [0.0, 0.56]
load_ff = 10

[[timing.port]]
name = "rst_n"                     # acts directly in test mode, 400 ps before rel_ready's budget
modes = ["capture"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_reg_n"                 # acts directly in test mode, on clk_reg
modes = ["capture"]
input_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"                     # asynchronous, bounded by set_max_delay
modes = ["func", "bist"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"                 # static, held by case analysis
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"                    # tester pins; scan data moves only in shift
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power over the sustained walks, all eight slices walking and reporting: the specification's full load.
# VDD and VSS bumps alternate on a 50 um checkerboard, three points under each pad.
[power]
mode = "func"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
sources.VDD = [
  ["M9", 6.560, 8.907],
  ["M9", 6.560, 14.240],
  ["M9", 6.560, 19.573],
  ["M9", 106.560, 8.907],
  ["M9", 106.560, 14.240],
  ["M9", 106.560, 19.573],
  ["M9", 206.560, 8.907],
  ["M9", 206.560, 14.240],
  ["M9", 206.560, 19.573],
  ["M9", 306.560, 8.907],
  ["M9", 306.560, 14.240],
  ["M9", 306.560, 19.573],
  ["M9", 406.560, 8.907],
  ["M9", 406.560, 14.240],
  ["M9", 406.560, 19.573],
  ["M9", 506.560, 8.907],
  ["M9", 506.560, 14.240],
  ["M9", 506.560, 19.573],
  ["M9", 606.560, 8.907],
  ["M9", 606.560, 14.240],
  ["M9", 606.560, 19.573],
  ["M9", 706.560, 8.907],
  ["M9", 706.560, 14.240],
  ["M9", 706.560, 19.573],
  ["M9", 806.560, 8.907],
  ["M9", 806.560, 14.240],
  ["M9", 806.560, 19.573],
  ["M9", 906.560, 8.907],
  ["M9", 906.560, 14.240],
  ["M9", 906.560, 19.573],
  ["M9", 1006.560, 8.907],
  ["M9", 1006.560, 14.240],
  ["M9", 1006.560, 19.573],
  ["M9", 1106.560, 8.907],
  ["M9", 1106.560, 14.240],
  ["M9", 1106.560, 19.573],
  ["M9", 1206.560, 8.907],
  ["M9", 1206.560, 14.240],
  ["M9", 1206.560, 19.573],
  ["M9", 1306.560, 8.907],
  ["M9", 1306.560, 14.240],
  ["M9", 1306.560, 19.573],
  ["M9", 1406.560, 8.907],
  ["M9", 1406.560, 14.240],
  ["M9", 1406.560, 19.573],
  ["M9", 1506.560, 8.907],
  ["M9", 1506.560, 14.240],
  ["M9", 1506.560, 19.573],
  ["M9", 1606.560, 8.907],
  ["M9", 1606.560, 14.240],
  ["M9", 1606.560, 19.573],
  ["M9", 1706.560, 8.907],
  ["M9", 1706.560, 14.240],
  ["M9", 1706.560, 19.573],
  ["M9", 56.560, 58.907],
  ["M9", 56.560, 64.240],
  ["M9", 56.560, 69.573],
  ["M9", 156.560, 58.907],
  ["M9", 156.560, 64.240],
  ["M9", 156.560, 69.573],
  ["M9", 256.560, 58.907],
  ["M9", 256.560, 64.240],
  ["M9", 256.560, 69.573],
  ["M9", 356.560, 58.907],
  ["M9", 356.560, 64.240],
  ["M9", 356.560, 69.573],
  ["M9", 456.560, 58.907],
  ["M9", 456.560, 64.240],
  ["M9", 456.560, 69.573],
  ["M9", 556.560, 58.907],
  ["M9", 556.560, 64.240],
  ["M9", 556.560, 69.573],
  ["M9", 656.560, 58.907],
  ["M9", 656.560, 64.240],
  ["M9", 656.560, 69.573],
  ["M9", 756.560, 58.907],
  ["M9", 756.560, 64.240],
  ["M9", 756.560, 69.573],
  ["M9", 856.560, 58.907],
  ["M9", 856.560, 64.240],
  ["M9", 856.560, 69.573],
  ["M9", 956.560, 58.907],
  ["M9", 956.560, 64.240],
  ["M9", 956.560, 69.573],
  ["M9", 1056.560, 58.907],
  ["M9", 1056.560, 64.240],
  ["M9", 1056.560, 69.573],
  ["M9", 1156.560, 58.907],
  ["M9", 1156.560, 64.240],
  ["M9", 1156.560, 69.573],
  ["M9", 1256.560, 58.907],
  ["M9", 1256.560, 64.240],
  ["M9", 1256.560, 69.573],
  ["M9", 1356.560, 58.907],
  ["M9", 1356.560, 64.240],
  ["M9", 1356.560, 69.573],
  ["M9", 1456.560, 58.907],
  ["M9", 1456.560, 64.240],
  ["M9", 1456.560, 69.573],
  ["M9", 1556.560, 58.907],
  ["M9", 1556.560, 64.240],
  ["M9", 1556.560, 69.573],
  ["M9", 1656.560, 58.907],
  ["M9", 1656.560, 64.240],
  ["M9", 1656.560, 69.573],
  ["M9", 6.560, 108.907],
  ["M9", 6.560, 114.240],
  ["M9", 6.560, 119.573],
  ["M9", 106.560, 108.907],
  ["M9", 106.560, 114.240],
  ["M9", 106.560, 119.573],
  ["M9", 206.560, 108.907],
  ["M9", 206.560, 114.240],
  ["M9", 206.560, 119.573],
  ["M9", 306.560, 108.907],
  ["M9", 306.560, 114.240],
  ["M9", 306.560, 119.573],
  ["M9", 406.560, 108.907],
  ["M9", 406.560, 114.240],
  ["M9", 406.560, 119.573],
  ["M9", 506.560, 108.907],
  ["M9", 506.560, 114.240],
  ["M9", 506.560, 119.573],
  ["M9", 606.560, 108.907],
  ["M9", 606.560, 114.240],
  ["M9", 606.560, 119.573],
  ["M9", 706.560, 108.907],
  ["M9", 706.560, 114.240],
  ["M9", 706.560, 119.573],
  ["M9", 806.560, 108.907],
  ["M9", 806.560, 114.240],
  ["M9", 806.560, 119.573],
  ["M9", 906.560, 108.907],
  ["M9", 906.560, 114.240],
  ["M9", 906.560, 119.573],
  ["M9", 1006.560, 108.907],
  ["M9", 1006.560, 114.240],
  ["M9", 1006.560, 119.573],
  ["M9", 1106.560, 108.907],
  ["M9", 1106.560, 114.240],
  ["M9", 1106.560, 119.573],
  ["M9", 1206.560, 108.907],
  ["M9", 1206.560, 114.240],
  ["M9", 1206.560, 119.573],
  ["M9", 1306.560, 108.907],
  ["M9", 1306.560, 114.240],
  ["M9", 1306.560, 119.573],
  ["M9", 1406.560, 108.907],
  ["M9", 1406.560, 114.240],
  ["M9", 1406.560, 119.573],
  ["M9", 1506.560, 108.907],
  ["M9", 1506.560, 114.240],
  ["M9", 1506.560, 119.573],
  ["M9", 1606.560, 108.907],
  ["M9", 1606.560, 114.240],
  ["M9", 1606.560, 119.573],
  ["M9", 1706.560, 108.907],
  ["M9", 1706.560, 114.240],
  ["M9", 1706.560, 119.573]
]
sources.VSS = [
  ["M9", 64.560, 8.907],
  ["M9", 64.560, 14.240],
  ["M9", 64.560, 19.573],
  ["M9", 164.560, 8.907],
  ["M9", 164.560, 14.240],
  ["M9", 164.560, 19.573],
  ["M9", 264.560, 8.907],
  ["M9", 264.560, 14.240],
  ["M9", 264.560, 19.573],
  ["M9", 364.560, 8.907],
  ["M9", 364.560, 14.240],
  ["M9", 364.560, 19.573],
  ["M9", 464.560, 8.907],
  ["M9", 464.560, 14.240],
  ["M9", 464.560, 19.573],
  ["M9", 564.560, 8.907],
  ["M9", 564.560, 14.240],
  ["M9", 564.560, 19.573],
  ["M9", 664.560, 8.907],
  ["M9", 664.560, 14.240],
  ["M9", 664.560, 19.573],
  ["M9", 764.560, 8.907],
  ["M9", 764.560, 14.240],
  ["M9", 764.560, 19.573],
  ["M9", 864.560, 8.907],
  ["M9", 864.560, 14.240],
  ["M9", 864.560, 19.573],
  ["M9", 964.560, 8.907],
  ["M9", 964.560, 14.240],
  ["M9", 964.560, 19.573],
  ["M9", 1064.560, 8.907],
  ["M9", 1064.560, 14.240],
  ["M9", 1064.560, 19.573],
  ["M9", 1164.560, 8.907],
  ["M9", 1164.560, 14.240],
  ["M9", 1164.560, 19.573],
  ["M9", 1264.560, 8.907],
  ["M9", 1264.560, 14.240],
  ["M9", 1264.560, 19.573],
  ["M9", 1364.560, 8.907],
  ["M9", 1364.560, 14.240],
  ["M9", 1364.560, 19.573],
  ["M9", 1464.560, 8.907],
  ["M9", 1464.560, 14.240],
  ["M9", 1464.560, 19.573],
  ["M9", 1564.560, 8.907],
  ["M9", 1564.560, 14.240],
  ["M9", 1564.560, 19.573],
  ["M9", 1664.560, 8.907],
  ["M9", 1664.560, 14.240],
  ["M9", 1664.560, 19.573],
  ["M9", 14.560, 58.907],
  ["M9", 14.560, 64.240],
  ["M9", 14.560, 69.573],
  ["M9", 114.560, 58.907],
  ["M9", 114.560, 64.240],
  ["M9", 114.560, 69.573],
  ["M9", 214.560, 58.907],
  ["M9", 214.560, 64.240],
  ["M9", 214.560, 69.573],
  ["M9", 314.560, 58.907],
  ["M9", 314.560, 64.240],
  ["M9", 314.560, 69.573],
  ["M9", 414.560, 58.907],
  ["M9", 414.560, 64.240],
  ["M9", 414.560, 69.573],
  ["M9", 514.560, 58.907],
  ["M9", 514.560, 64.240],
  ["M9", 514.560, 69.573],
  ["M9", 614.560, 58.907],
  ["M9", 614.560, 64.240],
  ["M9", 614.560, 69.573],
  ["M9", 714.560, 58.907],
  ["M9", 714.560, 64.240],
  ["M9", 714.560, 69.573],
  ["M9", 814.560, 58.907],
  ["M9", 814.560, 64.240],
  ["M9", 814.560, 69.573],
  ["M9", 914.560, 58.907],
  ["M9", 914.560, 64.240],
  ["M9", 914.560, 69.573],
  ["M9", 1014.560, 58.907],
  ["M9", 1014.560, 64.240],
  ["M9", 1014.560, 69.573],
  ["M9", 1114.560, 58.907],
  ["M9", 1114.560, 64.240],
  ["M9", 1114.560, 69.573],
  ["M9", 1214.560, 58.907],
  ["M9", 1214.560, 64.240],
  ["M9", 1214.560, 69.573],
  ["M9", 1314.560, 58.907],
  ["M9", 1314.560, 64.240],
  ["M9", 1314.560, 69.573],
  ["M9", 1414.560, 58.907],
  ["M9", 1414.560, 64.240],
  ["M9", 1414.560, 69.573],
  ["M9", 1514.560, 58.907],
  ["M9", 1514.560, 64.240],
  ["M9", 1514.560, 69.573],
  ["M9", 1614.560, 58.907],
  ["M9", 1614.560, 64.240],
  ["M9", 1614.560, 69.573],
  ["M9", 1714.560, 58.907],
  ["M9", 1714.560, 64.240],
  ["M9", 1714.560, 69.573],
  ["M9", 64.560, 108.907],
  ["M9", 64.560, 114.240],
  ["M9", 64.560, 119.573],
  ["M9", 164.560, 108.907],
  ["M9", 164.560, 114.240],
  ["M9", 164.560, 119.573],
  ["M9", 264.560, 108.907],
  ["M9", 264.560, 114.240],
  ["M9", 264.560, 119.573],
  ["M9", 364.560, 108.907],
  ["M9", 364.560, 114.240],
  ["M9", 364.560, 119.573],
  ["M9", 464.560, 108.907],
  ["M9", 464.560, 114.240],
  ["M9", 464.560, 119.573],
  ["M9", 564.560, 108.907],
  ["M9", 564.560, 114.240],
  ["M9", 564.560, 119.573],
  ["M9", 664.560, 108.907],
  ["M9", 664.560, 114.240],
  ["M9", 664.560, 119.573],
  ["M9", 764.560, 108.907],
  ["M9", 764.560, 114.240],
  ["M9", 764.560, 119.573],
  ["M9", 864.560, 108.907],
  ["M9", 864.560, 114.240],
  ["M9", 864.560, 119.573],
  ["M9", 964.560, 108.907],
  ["M9", 964.560, 114.240],
  ["M9", 964.560, 119.573],
  ["M9", 1064.560, 108.907],
  ["M9", 1064.560, 114.240],
  ["M9", 1064.560, 119.573],
  ["M9", 1164.560, 108.907],
  ["M9", 1164.560, 114.240],
  ["M9", 1164.560, 119.573],
  ["M9", 1264.560, 108.907],
  ["M9", 1264.560, 114.240],
  ["M9", 1264.560, 119.573],
  ["M9", 1364.560, 108.907],
  ["M9", 1364.560, 114.240],
  ["M9", 1364.560, 119.573],
  ["M9", 1464.560, 108.907],
  ["M9", 1464.560, 114.240],
  ["M9", 1464.560, 119.573],
  ["M9", 1564.560, 108.907],
  ["M9", 1564.560, 114.240],
  ["M9", 1564.560, 119.573],
  ["M9", 1664.560, 108.907],
  ["M9", 1664.560, 114.240],
  ["M9", 1664.560, 119.573]
]
