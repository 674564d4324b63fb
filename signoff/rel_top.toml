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
  ["M9", 4.800, 8.907],
  ["M9", 4.800, 14.240],
  ["M9", 4.800, 19.573],
  ["M9", 104.800, 8.907],
  ["M9", 104.800, 14.240],
  ["M9", 104.800, 19.573],
  ["M9", 204.800, 8.907],
  ["M9", 204.800, 14.240],
  ["M9", 204.800, 19.573],
  ["M9", 304.800, 8.907],
  ["M9", 304.800, 14.240],
  ["M9", 304.800, 19.573],
  ["M9", 404.800, 8.907],
  ["M9", 404.800, 14.240],
  ["M9", 404.800, 19.573],
  ["M9", 504.800, 8.907],
  ["M9", 504.800, 14.240],
  ["M9", 504.800, 19.573],
  ["M9", 604.800, 8.907],
  ["M9", 604.800, 14.240],
  ["M9", 604.800, 19.573],
  ["M9", 704.800, 8.907],
  ["M9", 704.800, 14.240],
  ["M9", 704.800, 19.573],
  ["M9", 804.800, 8.907],
  ["M9", 804.800, 14.240],
  ["M9", 804.800, 19.573],
  ["M9", 904.800, 8.907],
  ["M9", 904.800, 14.240],
  ["M9", 904.800, 19.573],
  ["M9", 1004.800, 8.907],
  ["M9", 1004.800, 14.240],
  ["M9", 1004.800, 19.573],
  ["M9", 1104.800, 8.907],
  ["M9", 1104.800, 14.240],
  ["M9", 1104.800, 19.573],
  ["M9", 1204.800, 8.907],
  ["M9", 1204.800, 14.240],
  ["M9", 1204.800, 19.573],
  ["M9", 1304.800, 8.907],
  ["M9", 1304.800, 14.240],
  ["M9", 1304.800, 19.573],
  ["M9", 1404.800, 8.907],
  ["M9", 1404.800, 14.240],
  ["M9", 1404.800, 19.573],
  ["M9", 1504.800, 8.907],
  ["M9", 1504.800, 14.240],
  ["M9", 1504.800, 19.573],
  ["M9", 1604.800, 8.907],
  ["M9", 1604.800, 14.240],
  ["M9", 1604.800, 19.573],
  ["M9", 1704.800, 8.907],
  ["M9", 1704.800, 14.240],
  ["M9", 1704.800, 19.573],
  ["M9", 54.800, 58.907],
  ["M9", 54.800, 64.240],
  ["M9", 54.800, 69.573],
  ["M9", 154.800, 58.907],
  ["M9", 154.800, 64.240],
  ["M9", 154.800, 69.573],
  ["M9", 254.800, 58.907],
  ["M9", 254.800, 64.240],
  ["M9", 254.800, 69.573],
  ["M9", 354.800, 58.907],
  ["M9", 354.800, 64.240],
  ["M9", 354.800, 69.573],
  ["M9", 454.800, 58.907],
  ["M9", 454.800, 64.240],
  ["M9", 454.800, 69.573],
  ["M9", 554.800, 58.907],
  ["M9", 554.800, 64.240],
  ["M9", 554.800, 69.573],
  ["M9", 654.800, 58.907],
  ["M9", 654.800, 64.240],
  ["M9", 654.800, 69.573],
  ["M9", 754.800, 58.907],
  ["M9", 754.800, 64.240],
  ["M9", 754.800, 69.573],
  ["M9", 854.800, 58.907],
  ["M9", 854.800, 64.240],
  ["M9", 854.800, 69.573],
  ["M9", 954.800, 58.907],
  ["M9", 954.800, 64.240],
  ["M9", 954.800, 69.573],
  ["M9", 1054.800, 58.907],
  ["M9", 1054.800, 64.240],
  ["M9", 1054.800, 69.573],
  ["M9", 1154.800, 58.907],
  ["M9", 1154.800, 64.240],
  ["M9", 1154.800, 69.573],
  ["M9", 1254.800, 58.907],
  ["M9", 1254.800, 64.240],
  ["M9", 1254.800, 69.573],
  ["M9", 1354.800, 58.907],
  ["M9", 1354.800, 64.240],
  ["M9", 1354.800, 69.573],
  ["M9", 1454.800, 58.907],
  ["M9", 1454.800, 64.240],
  ["M9", 1454.800, 69.573],
  ["M9", 1554.800, 58.907],
  ["M9", 1554.800, 64.240],
  ["M9", 1554.800, 69.573],
  ["M9", 1654.800, 58.907],
  ["M9", 1654.800, 64.240],
  ["M9", 1654.800, 69.573],
  ["M9", 4.800, 108.907],
  ["M9", 4.800, 114.240],
  ["M9", 4.800, 119.573],
  ["M9", 104.800, 108.907],
  ["M9", 104.800, 114.240],
  ["M9", 104.800, 119.573],
  ["M9", 204.800, 108.907],
  ["M9", 204.800, 114.240],
  ["M9", 204.800, 119.573],
  ["M9", 304.800, 108.907],
  ["M9", 304.800, 114.240],
  ["M9", 304.800, 119.573],
  ["M9", 404.800, 108.907],
  ["M9", 404.800, 114.240],
  ["M9", 404.800, 119.573],
  ["M9", 504.800, 108.907],
  ["M9", 504.800, 114.240],
  ["M9", 504.800, 119.573],
  ["M9", 604.800, 108.907],
  ["M9", 604.800, 114.240],
  ["M9", 604.800, 119.573],
  ["M9", 704.800, 108.907],
  ["M9", 704.800, 114.240],
  ["M9", 704.800, 119.573],
  ["M9", 804.800, 108.907],
  ["M9", 804.800, 114.240],
  ["M9", 804.800, 119.573],
  ["M9", 904.800, 108.907],
  ["M9", 904.800, 114.240],
  ["M9", 904.800, 119.573],
  ["M9", 1004.800, 108.907],
  ["M9", 1004.800, 114.240],
  ["M9", 1004.800, 119.573],
  ["M9", 1104.800, 108.907],
  ["M9", 1104.800, 114.240],
  ["M9", 1104.800, 119.573],
  ["M9", 1204.800, 108.907],
  ["M9", 1204.800, 114.240],
  ["M9", 1204.800, 119.573],
  ["M9", 1304.800, 108.907],
  ["M9", 1304.800, 114.240],
  ["M9", 1304.800, 119.573],
  ["M9", 1404.800, 108.907],
  ["M9", 1404.800, 114.240],
  ["M9", 1404.800, 119.573],
  ["M9", 1504.800, 108.907],
  ["M9", 1504.800, 114.240],
  ["M9", 1504.800, 119.573],
  ["M9", 1604.800, 108.907],
  ["M9", 1604.800, 114.240],
  ["M9", 1604.800, 119.573],
  ["M9", 1704.800, 108.907],
  ["M9", 1704.800, 114.240],
  ["M9", 1704.800, 119.573]
]
sources.VSS = [
  ["M9", 62.800, 8.907],
  ["M9", 62.800, 14.240],
  ["M9", 62.800, 19.573],
  ["M9", 162.800, 8.907],
  ["M9", 162.800, 14.240],
  ["M9", 162.800, 19.573],
  ["M9", 262.800, 8.907],
  ["M9", 262.800, 14.240],
  ["M9", 262.800, 19.573],
  ["M9", 362.800, 8.907],
  ["M9", 362.800, 14.240],
  ["M9", 362.800, 19.573],
  ["M9", 462.800, 8.907],
  ["M9", 462.800, 14.240],
  ["M9", 462.800, 19.573],
  ["M9", 562.800, 8.907],
  ["M9", 562.800, 14.240],
  ["M9", 562.800, 19.573],
  ["M9", 662.800, 8.907],
  ["M9", 662.800, 14.240],
  ["M9", 662.800, 19.573],
  ["M9", 762.800, 8.907],
  ["M9", 762.800, 14.240],
  ["M9", 762.800, 19.573],
  ["M9", 862.800, 8.907],
  ["M9", 862.800, 14.240],
  ["M9", 862.800, 19.573],
  ["M9", 962.800, 8.907],
  ["M9", 962.800, 14.240],
  ["M9", 962.800, 19.573],
  ["M9", 1062.800, 8.907],
  ["M9", 1062.800, 14.240],
  ["M9", 1062.800, 19.573],
  ["M9", 1162.800, 8.907],
  ["M9", 1162.800, 14.240],
  ["M9", 1162.800, 19.573],
  ["M9", 1262.800, 8.907],
  ["M9", 1262.800, 14.240],
  ["M9", 1262.800, 19.573],
  ["M9", 1362.800, 8.907],
  ["M9", 1362.800, 14.240],
  ["M9", 1362.800, 19.573],
  ["M9", 1462.800, 8.907],
  ["M9", 1462.800, 14.240],
  ["M9", 1462.800, 19.573],
  ["M9", 1562.800, 8.907],
  ["M9", 1562.800, 14.240],
  ["M9", 1562.800, 19.573],
  ["M9", 1662.800, 8.907],
  ["M9", 1662.800, 14.240],
  ["M9", 1662.800, 19.573],
  ["M9", 12.800, 58.907],
  ["M9", 12.800, 64.240],
  ["M9", 12.800, 69.573],
  ["M9", 112.800, 58.907],
  ["M9", 112.800, 64.240],
  ["M9", 112.800, 69.573],
  ["M9", 212.800, 58.907],
  ["M9", 212.800, 64.240],
  ["M9", 212.800, 69.573],
  ["M9", 312.800, 58.907],
  ["M9", 312.800, 64.240],
  ["M9", 312.800, 69.573],
  ["M9", 412.800, 58.907],
  ["M9", 412.800, 64.240],
  ["M9", 412.800, 69.573],
  ["M9", 512.800, 58.907],
  ["M9", 512.800, 64.240],
  ["M9", 512.800, 69.573],
  ["M9", 612.800, 58.907],
  ["M9", 612.800, 64.240],
  ["M9", 612.800, 69.573],
  ["M9", 712.800, 58.907],
  ["M9", 712.800, 64.240],
  ["M9", 712.800, 69.573],
  ["M9", 812.800, 58.907],
  ["M9", 812.800, 64.240],
  ["M9", 812.800, 69.573],
  ["M9", 912.800, 58.907],
  ["M9", 912.800, 64.240],
  ["M9", 912.800, 69.573],
  ["M9", 1012.800, 58.907],
  ["M9", 1012.800, 64.240],
  ["M9", 1012.800, 69.573],
  ["M9", 1112.800, 58.907],
  ["M9", 1112.800, 64.240],
  ["M9", 1112.800, 69.573],
  ["M9", 1212.800, 58.907],
  ["M9", 1212.800, 64.240],
  ["M9", 1212.800, 69.573],
  ["M9", 1312.800, 58.907],
  ["M9", 1312.800, 64.240],
  ["M9", 1312.800, 69.573],
  ["M9", 1412.800, 58.907],
  ["M9", 1412.800, 64.240],
  ["M9", 1412.800, 69.573],
  ["M9", 1512.800, 58.907],
  ["M9", 1512.800, 64.240],
  ["M9", 1512.800, 69.573],
  ["M9", 1612.800, 58.907],
  ["M9", 1612.800, 64.240],
  ["M9", 1612.800, 69.573],
  ["M9", 1712.800, 58.907],
  ["M9", 1712.800, 64.240],
  ["M9", 1712.800, 69.573],
  ["M9", 62.800, 108.907],
  ["M9", 62.800, 114.240],
  ["M9", 62.800, 119.573],
  ["M9", 162.800, 108.907],
  ["M9", 162.800, 114.240],
  ["M9", 162.800, 119.573],
  ["M9", 262.800, 108.907],
  ["M9", 262.800, 114.240],
  ["M9", 262.800, 119.573],
  ["M9", 362.800, 108.907],
  ["M9", 362.800, 114.240],
  ["M9", 362.800, 119.573],
  ["M9", 462.800, 108.907],
  ["M9", 462.800, 114.240],
  ["M9", 462.800, 119.573],
  ["M9", 562.800, 108.907],
  ["M9", 562.800, 114.240],
  ["M9", 562.800, 119.573],
  ["M9", 662.800, 108.907],
  ["M9", 662.800, 114.240],
  ["M9", 662.800, 119.573],
  ["M9", 762.800, 108.907],
  ["M9", 762.800, 114.240],
  ["M9", 762.800, 119.573],
  ["M9", 862.800, 108.907],
  ["M9", 862.800, 114.240],
  ["M9", 862.800, 119.573],
  ["M9", 962.800, 108.907],
  ["M9", 962.800, 114.240],
  ["M9", 962.800, 119.573],
  ["M9", 1062.800, 108.907],
  ["M9", 1062.800, 114.240],
  ["M9", 1062.800, 119.573],
  ["M9", 1162.800, 108.907],
  ["M9", 1162.800, 114.240],
  ["M9", 1162.800, 119.573],
  ["M9", 1262.800, 108.907],
  ["M9", 1262.800, 114.240],
  ["M9", 1262.800, 119.573],
  ["M9", 1362.800, 108.907],
  ["M9", 1362.800, 114.240],
  ["M9", 1362.800, 119.573],
  ["M9", 1462.800, 108.907],
  ["M9", 1462.800, 114.240],
  ["M9", 1462.800, 119.573],
  ["M9", 1562.800, 108.907],
  ["M9", 1562.800, 114.240],
  ["M9", 1562.800, 119.573],
  ["M9", 1662.800, 108.907],
  ["M9", 1662.800, 114.240],
  ["M9", 1662.800, 119.573]
]
