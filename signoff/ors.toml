# ----------------------------------------------------------------------------
# ors.toml
# Sign-off configuration of the ORS block
# ----------------------------------------------------------------------------

include = "signoff/ors.limits.toml"
design  = "design.json"

related_clocks = [["clk", "axi_clk"]]

[vars]
synth = "build/ors/1_synth.v"
odb   = "build/ors/6_final.odb"
gds   = "build/ors/6_final.gds"
views = "build/ors/views"

[files]
synth = "$synth"
odb   = "$odb"
gds   = "$gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow's copy of the LEF adds antenna gate area to every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, a slew that no kit cell drives; the SDC's max_transition holds them instead"

# ----------------------------------------------------------------------------
# Port budgets outside the specification's functional ones
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["smp_data*", "smp_valid"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]

[[timing.port]]
name      = ["msg_*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["time_count*"]
modes     = ["shift"]
input_ns  = [0.0, 5.3]

[[timing.port]]
name      = ["s_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 13.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 6.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points at the strap ends on the die edge, where the chip grid meets the
# block. They follow the outline: regenerate them with
# openroad -python -no_splash -exit flow/ir_estimate.py --db build/ors/3_pdn.odb --sources
[power]
sources.VDD = [["met4", 37.720, 1.000], ["met4", 37.720, 999.960], ["met4", 65.320, 1.000], ["met4", 65.320, 999.960], ["met4", 92.920, 1.000], ["met4", 92.920, 999.960], ["met4", 120.520, 999.960], ["met4", 148.120, 999.960], ["met4", 175.720, 999.960], ["met4", 203.320, 999.960], ["met4", 230.920, 999.960], ["met4", 258.520, 999.960], ["met4", 286.120, 999.960], ["met4", 313.720, 999.960], ["met4", 341.320, 999.960], ["met4", 368.920, 999.960], ["met4", 396.520, 999.960], ["met4", 424.120, 999.960], ["met4", 451.720, 999.960], ["met4", 479.320, 999.960], ["met4", 506.920, 999.960], ["met4", 534.520, 999.960], ["met4", 562.120, 999.960], ["met4", 589.720, 999.960], ["met4", 617.320, 999.960], ["met4", 644.920, 999.960], ["met4", 672.520, 999.960], ["met4", 700.120, 999.960], ["met4", 727.720, 999.960], ["met4", 755.320, 999.960], ["met4", 782.920, 999.960], ["met4", 810.520, 1.000], ["met4", 810.520, 999.960], ["met4", 838.120, 1.000], ["met4", 838.120, 999.960], ["met4", 865.720, 999.960], ["met4", 893.320, 999.960], ["met4", 920.920, 999.960], ["met4", 948.520, 999.960], ["met4", 976.120, 999.960], ["met4", 1003.720, 999.960], ["met4", 1031.320, 999.960], ["met4", 1058.920, 999.960], ["met4", 1086.520, 999.960], ["met4", 1114.120, 999.960], ["met4", 1141.720, 999.960], ["met4", 1169.320, 999.960], ["met4", 1196.920, 999.960], ["met4", 1224.520, 999.960], ["met4", 1252.120, 999.960], ["met4", 1279.720, 999.960], ["met4", 1307.320, 999.960], ["met4", 1334.920, 999.960], ["met4", 1362.520, 999.960], ["met4", 1390.120, 999.960], ["met4", 1417.720, 999.960], ["met4", 1445.320, 999.960], ["met4", 1472.920, 999.960], ["met4", 1500.520, 999.960], ["met4", 1528.120, 999.960], ["met4", 1555.720, 1.000], ["met4", 1555.720, 999.960], ["met4", 1583.320, 1.000], ["met4", 1583.320, 999.960], ["met4", 1610.920, 1.000], ["met4", 1610.920, 999.960], ["met4", 1638.520, 1.000], ["met4", 1638.520, 999.960], ["met4", 1666.120, 1.000], ["met4", 1666.120, 999.960], ["met4", 1693.720, 1.000], ["met4", 1693.720, 999.960], ["met4", 1721.320, 1.000], ["met4", 1721.320, 999.960], ["met4", 1748.920, 1.000], ["met4", 1748.920, 999.960], ["met4", 1776.520, 1.000], ["met4", 1776.520, 999.960], ["met4", 1804.120, 1.000], ["met4", 1804.120, 999.960], ["met4", 1831.720, 1.000], ["met4", 1831.720, 999.960], ["met4", 1859.320, 1.000], ["met4", 1859.320, 999.960], ["met4", 1886.920, 1.000], ["met4", 1886.920, 999.960], ["met4", 1914.520, 1.000], ["met4", 1914.520, 999.960], ["met4", 1942.120, 1.000], ["met4", 1942.120, 999.960], ["met4", 1969.720, 1.000], ["met4", 1969.720, 999.960], ["met4", 1997.320, 1.000], ["met4", 1997.320, 999.960], ["met4", 2024.920, 1.000], ["met4", 2024.920, 999.960], ["met4", 2052.520, 1.000], ["met4", 2052.520, 999.960], ["met4", 2080.120, 1.000], ["met4", 2080.120, 999.960], ["met4", 2107.720, 1.000], ["met4", 2107.720, 999.960], ["met4", 2135.320, 1.000], ["met4", 2135.320, 999.960], ["met4", 2162.920, 1.000], ["met4", 2162.920, 999.960], ["met4", 2190.520, 1.000], ["met4", 2190.520, 999.960], ["met4", 2218.120, 1.000], ["met4", 2218.120, 999.960], ["met4", 2245.720, 1.000], ["met4", 2245.720, 999.960], ["met4", 2273.320, 1.000], ["met4", 2273.320, 999.960], ["met4", 2300.920, 1.000], ["met4", 2300.920, 999.960], ["met4", 2328.520, 1.000], ["met4", 2328.520, 999.960], ["met4", 2356.120, 1.000], ["met4", 2356.120, 999.960], ["met4", 2383.720, 1.000], ["met4", 2383.720, 999.960], ["met4", 2411.320, 1.000], ["met4", 2411.320, 999.960], ["met4", 2438.920, 1.000], ["met4", 2438.920, 999.960], ["met4", 2466.520, 1.000], ["met4", 2466.520, 999.960], ["met4", 2494.120, 1.000], ["met4", 2494.120, 999.960], ["met4", 2521.720, 1.000], ["met4", 2521.720, 999.960], ["met4", 2549.320, 1.000], ["met4", 2549.320, 999.960], ["met4", 2576.920, 999.960], ["met4", 2604.520, 999.960], ["met4", 2632.120, 999.960], ["met4", 2659.720, 999.960], ["met4", 2687.320, 999.960], ["met4", 2714.920, 999.960], ["met4", 2742.520, 999.960], ["met4", 2770.120, 999.960], ["met4", 2797.720, 999.960], ["met4", 2825.320, 999.960], ["met4", 2852.920, 999.960], ["met4", 2880.520, 999.960], ["met4", 2908.120, 999.960], ["met4", 2935.720, 999.960], ["met4", 2963.320, 999.960], ["met4", 2990.920, 999.960], ["met4", 3018.520, 999.960], ["met4", 3046.120, 999.960], ["met4", 3073.720, 999.960], ["met4", 3101.320, 999.960], ["met4", 3128.920, 999.960], ["met4", 3156.520, 999.960], ["met4", 3184.120, 999.960], ["met4", 3211.720, 999.960], ["met4", 3239.320, 999.960], ["met4", 3266.920, 1.000], ["met4", 3266.920, 999.960], ["met4", 3294.520, 1.000], ["met4", 3294.520, 999.960], ["met4", 3322.120, 999.960], ["met4", 3349.720, 999.960], ["met4", 3377.320, 999.960], ["met4", 3404.920, 999.960], ["met4", 3432.520, 999.960], ["met4", 3460.120, 999.960], ["met4", 3487.720, 999.960], ["met4", 3515.320, 999.960], ["met4", 3542.920, 999.960], ["met4", 3570.520, 999.960], ["met4", 3598.120, 999.960], ["met4", 3625.720, 999.960], ["met4", 3653.320, 999.960], ["met4", 3680.920, 999.960], ["met4", 3708.520, 999.960], ["met4", 3736.120, 999.960], ["met4", 3763.720, 999.960], ["met4", 3791.320, 999.960], ["met4", 3818.920, 999.960], ["met4", 3846.520, 999.960], ["met4", 3874.120, 999.960], ["met4", 3901.720, 999.960], ["met4", 3929.320, 999.960], ["met4", 3956.920, 999.960], ["met4", 3984.520, 999.960], ["met5", 1.000, 38.080], ["met5", 1.000, 65.280], ["met5", 1.000, 92.480], ["met5", 1.000, 119.680], ["met5", 1.000, 146.880], ["met5", 1.000, 174.080], ["met5", 1.000, 201.280], ["met5", 1.000, 228.480], ["met5", 1.000, 255.680], ["met5", 1.000, 282.880], ["met5", 1.000, 310.080], ["met5", 1.000, 337.280], ["met5", 1.000, 364.480], ["met5", 1.000, 391.680], ["met5", 1.000, 418.880], ["met5", 1.000, 446.080], ["met5", 1.000, 473.280], ["met5", 1.000, 500.480], ["met5", 1.000, 527.680], ["met5", 1.000, 554.880], ["met5", 1.000, 582.080], ["met5", 1.000, 609.280], ["met5", 1.000, 636.480], ["met5", 1.000, 663.680], ["met5", 1.000, 690.880], ["met5", 1.000, 718.080], ["met5", 1.000, 745.280], ["met5", 1.000, 772.480], ["met5", 1.000, 799.680], ["met5", 1.000, 826.880], ["met5", 1.000, 854.080], ["met5", 1.000, 881.280], ["met5", 1.000, 908.480], ["met5", 1.000, 935.680], ["met5", 1.000, 962.880], ["met5", 1.000, 990.080], ["met5", 4002.840, 38.080], ["met5", 4002.840, 65.280], ["met5", 4002.840, 92.480], ["met5", 4002.840, 119.680], ["met5", 4002.840, 146.880], ["met5", 4002.840, 174.080], ["met5", 4002.840, 201.280], ["met5", 4002.840, 228.480], ["met5", 4002.840, 255.680], ["met5", 4002.840, 282.880], ["met5", 4002.840, 310.080], ["met5", 4002.840, 337.280], ["met5", 4002.840, 364.480], ["met5", 4002.840, 391.680], ["met5", 4002.840, 418.880], ["met5", 4002.840, 446.080], ["met5", 4002.840, 473.280], ["met5", 4002.840, 500.480], ["met5", 4002.840, 527.680], ["met5", 4002.840, 554.880], ["met5", 4002.840, 582.080], ["met5", 4002.840, 609.280], ["met5", 4002.840, 636.480], ["met5", 4002.840, 663.680], ["met5", 4002.840, 690.880], ["met5", 4002.840, 718.080], ["met5", 4002.840, 745.280], ["met5", 4002.840, 772.480], ["met5", 4002.840, 799.680], ["met5", 4002.840, 826.880], ["met5", 4002.840, 854.080], ["met5", 4002.840, 881.280], ["met5", 4002.840, 908.480], ["met5", 4002.840, 935.680], ["met5", 4002.840, 962.880], ["met5", 4002.840, 990.080]]
sources.VSS = [["met4", 23.920, 1.000], ["met4", 23.920, 999.960], ["met4", 51.520, 1.000], ["met4", 51.520, 999.960], ["met4", 79.120, 1.000], ["met4", 79.120, 999.960], ["met4", 106.720, 1.000], ["met4", 106.720, 999.960], ["met4", 796.720, 1.000], ["met4", 796.720, 999.960], ["met4", 824.320, 1.000], ["met4", 824.320, 999.960], ["met4", 1541.920, 1.000], ["met4", 1541.920, 999.960], ["met4", 1569.520, 1.000], ["met4", 1569.520, 999.960], ["met4", 1597.120, 1.000], ["met4", 1597.120, 999.960], ["met4", 1624.720, 1.000], ["met4", 1624.720, 999.960], ["met4", 1652.320, 1.000], ["met4", 1652.320, 999.960], ["met4", 1679.920, 1.000], ["met4", 1679.920, 999.960], ["met4", 1707.520, 1.000], ["met4", 1707.520, 999.960], ["met4", 1735.120, 1.000], ["met4", 1735.120, 999.960], ["met4", 1762.720, 1.000], ["met4", 1762.720, 999.960], ["met4", 1790.320, 1.000], ["met4", 1790.320, 999.960], ["met4", 1817.920, 1.000], ["met4", 1817.920, 999.960], ["met4", 1845.520, 1.000], ["met4", 1845.520, 999.960], ["met4", 1873.120, 1.000], ["met4", 1873.120, 999.960], ["met4", 1900.720, 1.000], ["met4", 1900.720, 999.960], ["met4", 1928.320, 1.000], ["met4", 1928.320, 999.960], ["met4", 1955.920, 1.000], ["met4", 1955.920, 999.960], ["met4", 1983.520, 1.000], ["met4", 1983.520, 999.960], ["met4", 2011.120, 1.000], ["met4", 2011.120, 999.960], ["met4", 2038.720, 1.000], ["met4", 2038.720, 999.960], ["met4", 2066.320, 1.000], ["met4", 2066.320, 999.960], ["met4", 2093.920, 1.000], ["met4", 2093.920, 999.960], ["met4", 2121.520, 1.000], ["met4", 2121.520, 999.960], ["met4", 2149.120, 1.000], ["met4", 2149.120, 999.960], ["met4", 2176.720, 1.000], ["met4", 2176.720, 999.960], ["met4", 2204.320, 1.000], ["met4", 2204.320, 999.960], ["met4", 2231.920, 1.000], ["met4", 2231.920, 999.960], ["met4", 2259.520, 1.000], ["met4", 2259.520, 999.960], ["met4", 2287.120, 1.000], ["met4", 2287.120, 999.960], ["met4", 2314.720, 1.000], ["met4", 2314.720, 999.960], ["met4", 2342.320, 1.000], ["met4", 2342.320, 999.960], ["met4", 2369.920, 1.000], ["met4", 2369.920, 999.960], ["met4", 2397.520, 1.000], ["met4", 2397.520, 999.960], ["met4", 2425.120, 1.000], ["met4", 2425.120, 999.960], ["met4", 2452.720, 1.000], ["met4", 2452.720, 999.960], ["met4", 2480.320, 1.000], ["met4", 2480.320, 999.960], ["met4", 2507.920, 1.000], ["met4", 2507.920, 999.960], ["met4", 2535.520, 1.000], ["met4", 2535.520, 999.960], ["met4", 2563.120, 1.000], ["met4", 2563.120, 999.960], ["met4", 3253.120, 1.000], ["met4", 3253.120, 999.960], ["met4", 3280.720, 1.000], ["met4", 3280.720, 999.960], ["met5", 1.000, 24.480], ["met5", 1.000, 51.680], ["met5", 1.000, 78.880], ["met5", 1.000, 106.080], ["met5", 1.000, 133.280], ["met5", 1.000, 160.480], ["met5", 1.000, 187.680], ["met5", 1.000, 214.880], ["met5", 1.000, 242.080], ["met5", 1.000, 269.280], ["met5", 1.000, 296.480], ["met5", 1.000, 323.680], ["met5", 1.000, 350.880], ["met5", 1.000, 378.080], ["met5", 1.000, 405.280], ["met5", 1.000, 432.480], ["met5", 1.000, 459.680], ["met5", 1.000, 486.880], ["met5", 1.000, 514.080], ["met5", 1.000, 541.280], ["met5", 1.000, 568.480], ["met5", 1.000, 595.680], ["met5", 1.000, 622.880], ["met5", 1.000, 650.080], ["met5", 1.000, 677.280], ["met5", 1.000, 704.480], ["met5", 1.000, 731.680], ["met5", 1.000, 758.880], ["met5", 1.000, 786.080], ["met5", 1.000, 813.280], ["met5", 1.000, 840.480], ["met5", 1.000, 867.680], ["met5", 1.000, 894.880], ["met5", 1.000, 922.080], ["met5", 1.000, 949.280], ["met5", 1.000, 976.480], ["met5", 4002.840, 24.480], ["met5", 4002.840, 51.680], ["met5", 4002.840, 78.880], ["met5", 4002.840, 106.080], ["met5", 4002.840, 133.280], ["met5", 4002.840, 160.480], ["met5", 4002.840, 187.680], ["met5", 4002.840, 214.880], ["met5", 4002.840, 242.080], ["met5", 4002.840, 269.280], ["met5", 4002.840, 296.480], ["met5", 4002.840, 323.680], ["met5", 4002.840, 350.880], ["met5", 4002.840, 378.080], ["met5", 4002.840, 405.280], ["met5", 4002.840, 432.480], ["met5", 4002.840, 459.680], ["met5", 4002.840, 486.880], ["met5", 4002.840, 514.080], ["met5", 4002.840, 541.280], ["met5", 4002.840, 568.480], ["met5", 4002.840, 595.680], ["met5", 4002.840, 622.880], ["met5", 4002.840, 650.080], ["met5", 4002.840, 677.280], ["met5", 4002.840, 704.480], ["met5", 4002.840, 731.680], ["met5", 4002.840, 758.880], ["met5", 4002.840, 786.080], ["met5", 4002.840, 813.280], ["met5", 4002.840, 840.480], ["met5", 4002.840, 867.680], ["met5", 4002.840, 894.880], ["met5", 4002.840, 922.080], ["met5", 4002.840, 949.280], ["met5", 4002.840, 976.480]]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY (0) or SLVERR (2) only, as the interface gives, so bit 0 of each response is always 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# A test-mode entry comes first in shift, where the reset synchronizers pass
# the pins straight to every clear.
[[crossing]]
scheme = "other"
from   = ["rst_n", "smp_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "in test mode the tester drives every reset directly and holds it through shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "smp_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset pin enters every domain through its own two-flop reset synchronizer"

# Synthesis shares the top bit of each Gray pointer with the equal top bit of
# its binary count, so those two count bits are named too. The drop count's
# top Gray bit drives the wire drop_binary[7] alone and takes that name in the
# netlist.
[[crossing]]
scheme = "synchroniser"
from   = ["u_sample_in.write_gray", "u_sample_in.write_count[3]", "u_sample_in.read_gray",
          "u_sample_in.read_count[3]", "u_sample_in.drop_gray", "u_sample_in.drop_binary[7]"]
reason = "Gray-coded FIFO pointers and the Gray count of dropped words, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_sample_in.g_entry*"]
reason = "FIFO words are held while the synchronized write pointer shows them and read under a clock gate that follows from it"
