# -----------------------------------------------------------------------------
# lomond_swz.toml : top sign-off configuration
# -----------------------------------------------------------------------------
include = "signoff/lomond_swz.limits.toml"
design  = "designs/lomond_swz.json"

[files]
synth = "build/lomond_swz/synth.v"
odb   = "build/lomond_swz/final.odb"
gds   = "build/lomond_swz/final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The kit's register file and RAM models have other ports than their LEFs.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "swz_part"
lef  = "build/swz_part/swz_part.lef"
gds  = "build/swz_part/final.gds"
lib  = { slow = "build/swz_part/swz_part_ss.lib", typical = "build/swz_part/swz_part_tt.lib", fast = "build/swz_part/swz_part_ff.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/sdc/lomond_swz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/lomond_swz_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The functional budgets hold in shift as well. Scan ports are held to the
# core ports' 550 ps in func and to 40% of the 10 ns period in shift.
[[timing.port]]
name   = ["clk", "pclk", "rst_n", "preset_n", "test_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.550]
load_ff   = 10

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]
load_ff   = 10

[[timing.port]]
name      = ["row_*"]
modes     = ["shift"]
output_ns = [0.0, 0.400]
load_ff   = 4

[[timing.port]]
name      = ["fill_*", "cmd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "preset_n"]
modes  = ["func"]
reason = "asynchronous resets, each taken into both clock domains by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_apb_regs.acknowledge"]
reason = "request and acknowledge toggles of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_wdata", "u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "held APB request and response registers, read only once the synchronized toggle shows them stable"

# -----------------------------------------------------------------------------
# Unread inputs
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cmd_data[15]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]",
          "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]",
          "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]",
          "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]",
          "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]",
          "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]",
          "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]",
          "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]",
          "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
          "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]",
          "cmd_data[60]", "cmd_data[61]"]
reason = "no command type uses these bits, which are ignored (Lomond-swz interface and register reference, section 4)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-addressed and the byte offset is ignored (Lomond-swz interface and register reference, section 9.1)"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, clock gate test enables and chains are added by the flow after synthesis"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# VDD and VSS bumps alternate at 50 um pitch from (25, 25), VDD first. Each
# 16 um pad feeds every M9 strap of its net that lies wholly under it, along
# the pad's length at 2 um steps from the bump's centre line. The 2.0 um
# straps stand with VDD at x = 3.2 + 6.4k and VSS at x = 6.4 + 6.4k. The
# points are generated by scripts/bumps.tcl from the grid (sources.toml).
[power]
workload = "test=peak"
from_ns  = "peak_from_ns"
to_ns    = "peak_to_ns"
sources.VDD = [
    ["M9",  22.4,  19.0], ["M9",  28.8,  19.0], ["M9", 118.4,  19.0],
    ["M9", 124.8,  19.0], ["M9", 131.2,  19.0], ["M9",  22.4,  21.0],
    ["M9",  28.8,  21.0], ["M9", 118.4,  21.0], ["M9", 124.8,  21.0],
    ["M9", 131.2,  21.0], ["M9",  22.4,  23.0], ["M9",  28.8,  23.0],
    ["M9", 118.4,  23.0], ["M9", 124.8,  23.0], ["M9", 131.2,  23.0],
    ["M9",  22.4,  25.0], ["M9",  28.8,  25.0], ["M9", 118.4,  25.0],
    ["M9", 124.8,  25.0], ["M9", 131.2,  25.0], ["M9",  22.4,  27.0],
    ["M9",  28.8,  27.0], ["M9", 118.4,  27.0], ["M9", 124.8,  27.0],
    ["M9", 131.2,  27.0], ["M9",  22.4,  29.0], ["M9",  28.8,  29.0],
    ["M9", 118.4,  29.0], ["M9", 124.8,  29.0], ["M9", 131.2,  29.0],
    ["M9",  22.4,  31.0], ["M9",  28.8,  31.0], ["M9", 118.4,  31.0],
    ["M9", 124.8,  31.0], ["M9", 131.2,  31.0], ["M9",  73.6,  69.0],
    ["M9",  80.0,  69.0], ["M9",  73.6,  71.0], ["M9",  80.0,  71.0],
    ["M9",  73.6,  73.0], ["M9",  80.0,  73.0], ["M9",  73.6,  75.0],
    ["M9",  80.0,  75.0], ["M9",  73.6,  77.0], ["M9",  80.0,  77.0],
    ["M9",  73.6,  79.0], ["M9",  80.0,  79.0], ["M9",  73.6,  81.0],
    ["M9",  80.0,  81.0], ["M9",  22.4, 119.0], ["M9",  28.8, 119.0],
    ["M9", 118.4, 119.0], ["M9", 124.8, 119.0], ["M9", 131.2, 119.0],
    ["M9",  22.4, 121.0], ["M9",  28.8, 121.0], ["M9", 118.4, 121.0],
    ["M9", 124.8, 121.0], ["M9", 131.2, 121.0], ["M9",  22.4, 123.0],
    ["M9",  28.8, 123.0], ["M9", 118.4, 123.0], ["M9", 124.8, 123.0],
    ["M9", 131.2, 123.0], ["M9",  22.4, 125.0], ["M9",  28.8, 125.0],
    ["M9", 118.4, 125.0], ["M9", 124.8, 125.0], ["M9", 131.2, 125.0],
    ["M9",  22.4, 127.0], ["M9",  28.8, 127.0], ["M9", 118.4, 127.0],
    ["M9", 124.8, 127.0], ["M9", 131.2, 127.0], ["M9",  22.4, 129.0],
    ["M9",  28.8, 129.0], ["M9", 118.4, 129.0], ["M9", 124.8, 129.0],
    ["M9", 131.2, 129.0], ["M9",  22.4, 131.0], ["M9",  28.8, 131.0],
    ["M9", 118.4, 131.0], ["M9", 124.8, 131.0], ["M9", 131.2, 131.0],
    ["M9",  73.6, 169.0], ["M9",  80.0, 169.0], ["M9",  73.6, 171.0],
    ["M9",  80.0, 171.0], ["M9",  73.6, 173.0], ["M9",  80.0, 173.0],
    ["M9",  73.6, 175.0], ["M9",  80.0, 175.0], ["M9",  73.6, 177.0],
    ["M9",  80.0, 177.0], ["M9",  73.6, 179.0], ["M9",  80.0, 179.0],
    ["M9",  73.6, 181.0], ["M9",  80.0, 181.0], ["M9",  22.4, 219.0],
    ["M9",  28.8, 219.0], ["M9", 118.4, 219.0], ["M9", 124.8, 219.0],
    ["M9", 131.2, 219.0], ["M9",  22.4, 221.0], ["M9",  28.8, 221.0],
    ["M9", 118.4, 221.0], ["M9", 124.8, 221.0], ["M9", 131.2, 221.0],
    ["M9",  22.4, 223.0], ["M9",  28.8, 223.0], ["M9", 118.4, 223.0],
    ["M9", 124.8, 223.0], ["M9", 131.2, 223.0], ["M9",  22.4, 225.0],
    ["M9",  28.8, 225.0], ["M9", 118.4, 225.0], ["M9", 124.8, 225.0],
    ["M9", 131.2, 225.0], ["M9",  22.4, 227.0], ["M9",  28.8, 227.0],
    ["M9", 118.4, 227.0], ["M9", 124.8, 227.0], ["M9", 131.2, 227.0],
    ["M9",  22.4, 229.0], ["M9",  28.8, 229.0], ["M9", 118.4, 229.0],
    ["M9", 124.8, 229.0], ["M9", 131.2, 229.0], ["M9",  22.4, 231.0],
    ["M9",  28.8, 231.0], ["M9", 118.4, 231.0], ["M9", 124.8, 231.0],
    ["M9", 131.2, 231.0], ["M9",  73.6, 269.0], ["M9",  80.0, 269.0],
    ["M9",  73.6, 271.0], ["M9",  80.0, 271.0], ["M9",  73.6, 273.0],
    ["M9",  80.0, 273.0], ["M9",  73.6, 275.0], ["M9",  80.0, 275.0],
    ["M9",  73.6, 277.0], ["M9",  80.0, 277.0], ["M9",  73.6, 279.0],
    ["M9",  80.0, 279.0], ["M9",  73.6, 281.0], ["M9",  80.0, 281.0],
    ["M9",  22.4, 319.0], ["M9",  28.8, 319.0], ["M9", 118.4, 319.0],
    ["M9", 124.8, 319.0], ["M9", 131.2, 319.0], ["M9",  22.4, 321.0],
    ["M9",  28.8, 321.0], ["M9", 118.4, 321.0], ["M9", 124.8, 321.0],
    ["M9", 131.2, 321.0], ["M9",  22.4, 323.0], ["M9",  28.8, 323.0],
    ["M9", 118.4, 323.0], ["M9", 124.8, 323.0], ["M9", 131.2, 323.0],
    ["M9",  22.4, 325.0], ["M9",  28.8, 325.0], ["M9", 118.4, 325.0],
    ["M9", 124.8, 325.0], ["M9", 131.2, 325.0], ["M9",  22.4, 327.0],
    ["M9",  28.8, 327.0], ["M9", 118.4, 327.0], ["M9", 124.8, 327.0],
    ["M9", 131.2, 327.0], ["M9",  22.4, 329.0], ["M9",  28.8, 329.0],
    ["M9", 118.4, 329.0], ["M9", 124.8, 329.0], ["M9", 131.2, 329.0],
    ["M9",  22.4, 331.0], ["M9",  28.8, 331.0], ["M9", 118.4, 331.0],
    ["M9", 124.8, 331.0], ["M9", 131.2, 331.0], ["M9",  73.6, 369.0],
    ["M9",  80.0, 369.0], ["M9",  73.6, 371.0], ["M9",  80.0, 371.0],
    ["M9",  73.6, 373.0], ["M9",  80.0, 373.0], ["M9",  73.6, 375.0],
    ["M9",  80.0, 375.0], ["M9",  73.6, 377.0], ["M9",  80.0, 377.0],
    ["M9",  73.6, 379.0], ["M9",  80.0, 379.0], ["M9",  73.6, 381.0],
    ["M9",  80.0, 381.0], ["M9",  22.4, 419.0], ["M9",  28.8, 419.0],
    ["M9", 118.4, 419.0], ["M9", 124.8, 419.0], ["M9", 131.2, 419.0],
    ["M9",  22.4, 421.0], ["M9",  28.8, 421.0], ["M9", 118.4, 421.0],
    ["M9", 124.8, 421.0], ["M9", 131.2, 421.0], ["M9",  22.4, 423.0],
    ["M9",  28.8, 423.0], ["M9", 118.4, 423.0], ["M9", 124.8, 423.0],
    ["M9", 131.2, 423.0], ["M9",  22.4, 425.0], ["M9",  28.8, 425.0],
    ["M9", 118.4, 425.0], ["M9", 124.8, 425.0], ["M9", 131.2, 425.0],
    ["M9",  22.4, 427.0], ["M9",  28.8, 427.0], ["M9", 118.4, 427.0],
    ["M9", 124.8, 427.0], ["M9", 131.2, 427.0], ["M9",  22.4, 429.0],
    ["M9",  28.8, 429.0], ["M9", 118.4, 429.0], ["M9", 124.8, 429.0],
    ["M9", 131.2, 429.0], ["M9",  22.4, 431.0], ["M9",  28.8, 431.0],
    ["M9", 118.4, 431.0], ["M9", 124.8, 431.0], ["M9", 131.2, 431.0],
    ["M9",  73.6, 469.0], ["M9",  80.0, 469.0], ["M9",  73.6, 471.0],
    ["M9",  80.0, 471.0], ["M9",  73.6, 473.0], ["M9",  80.0, 473.0],
    ["M9",  73.6, 475.0], ["M9",  80.0, 475.0], ["M9",  73.6, 477.0],
    ["M9",  80.0, 477.0], ["M9",  73.6, 479.0], ["M9",  80.0, 479.0],
    ["M9",  73.6, 481.0], ["M9",  80.0, 481.0],
]
sources.VSS = [
    ["M9",  70.4,  19.0], ["M9",  76.8,  19.0], ["M9",  70.4,  21.0],
    ["M9",  76.8,  21.0], ["M9",  70.4,  23.0], ["M9",  76.8,  23.0],
    ["M9",  70.4,  25.0], ["M9",  76.8,  25.0], ["M9",  70.4,  27.0],
    ["M9",  76.8,  27.0], ["M9",  70.4,  29.0], ["M9",  76.8,  29.0],
    ["M9",  70.4,  31.0], ["M9",  76.8,  31.0], ["M9",  19.2,  69.0],
    ["M9",  25.6,  69.0], ["M9",  32.0,  69.0], ["M9", 121.6,  69.0],
    ["M9", 128.0,  69.0], ["M9",  19.2,  71.0], ["M9",  25.6,  71.0],
    ["M9",  32.0,  71.0], ["M9", 121.6,  71.0], ["M9", 128.0,  71.0],
    ["M9",  19.2,  73.0], ["M9",  25.6,  73.0], ["M9",  32.0,  73.0],
    ["M9", 121.6,  73.0], ["M9", 128.0,  73.0], ["M9",  19.2,  75.0],
    ["M9",  25.6,  75.0], ["M9",  32.0,  75.0], ["M9", 121.6,  75.0],
    ["M9", 128.0,  75.0], ["M9",  19.2,  77.0], ["M9",  25.6,  77.0],
    ["M9",  32.0,  77.0], ["M9", 121.6,  77.0], ["M9", 128.0,  77.0],
    ["M9",  19.2,  79.0], ["M9",  25.6,  79.0], ["M9",  32.0,  79.0],
    ["M9", 121.6,  79.0], ["M9", 128.0,  79.0], ["M9",  19.2,  81.0],
    ["M9",  25.6,  81.0], ["M9",  32.0,  81.0], ["M9", 121.6,  81.0],
    ["M9", 128.0,  81.0], ["M9",  70.4, 119.0], ["M9",  76.8, 119.0],
    ["M9",  70.4, 121.0], ["M9",  76.8, 121.0], ["M9",  70.4, 123.0],
    ["M9",  76.8, 123.0], ["M9",  70.4, 125.0], ["M9",  76.8, 125.0],
    ["M9",  70.4, 127.0], ["M9",  76.8, 127.0], ["M9",  70.4, 129.0],
    ["M9",  76.8, 129.0], ["M9",  70.4, 131.0], ["M9",  76.8, 131.0],
    ["M9",  19.2, 169.0], ["M9",  25.6, 169.0], ["M9",  32.0, 169.0],
    ["M9", 121.6, 169.0], ["M9", 128.0, 169.0], ["M9",  19.2, 171.0],
    ["M9",  25.6, 171.0], ["M9",  32.0, 171.0], ["M9", 121.6, 171.0],
    ["M9", 128.0, 171.0], ["M9",  19.2, 173.0], ["M9",  25.6, 173.0],
    ["M9",  32.0, 173.0], ["M9", 121.6, 173.0], ["M9", 128.0, 173.0],
    ["M9",  19.2, 175.0], ["M9",  25.6, 175.0], ["M9",  32.0, 175.0],
    ["M9", 121.6, 175.0], ["M9", 128.0, 175.0], ["M9",  19.2, 177.0],
    ["M9",  25.6, 177.0], ["M9",  32.0, 177.0], ["M9", 121.6, 177.0],
    ["M9", 128.0, 177.0], ["M9",  19.2, 179.0], ["M9",  25.6, 179.0],
    ["M9",  32.0, 179.0], ["M9", 121.6, 179.0], ["M9", 128.0, 179.0],
    ["M9",  19.2, 181.0], ["M9",  25.6, 181.0], ["M9",  32.0, 181.0],
    ["M9", 121.6, 181.0], ["M9", 128.0, 181.0], ["M9",  70.4, 219.0],
    ["M9",  76.8, 219.0], ["M9",  70.4, 221.0], ["M9",  76.8, 221.0],
    ["M9",  70.4, 223.0], ["M9",  76.8, 223.0], ["M9",  70.4, 225.0],
    ["M9",  76.8, 225.0], ["M9",  70.4, 227.0], ["M9",  76.8, 227.0],
    ["M9",  70.4, 229.0], ["M9",  76.8, 229.0], ["M9",  70.4, 231.0],
    ["M9",  76.8, 231.0], ["M9",  19.2, 269.0], ["M9",  25.6, 269.0],
    ["M9",  32.0, 269.0], ["M9", 121.6, 269.0], ["M9", 128.0, 269.0],
    ["M9",  19.2, 271.0], ["M9",  25.6, 271.0], ["M9",  32.0, 271.0],
    ["M9", 121.6, 271.0], ["M9", 128.0, 271.0], ["M9",  19.2, 273.0],
    ["M9",  25.6, 273.0], ["M9",  32.0, 273.0], ["M9", 121.6, 273.0],
    ["M9", 128.0, 273.0], ["M9",  19.2, 275.0], ["M9",  25.6, 275.0],
    ["M9",  32.0, 275.0], ["M9", 121.6, 275.0], ["M9", 128.0, 275.0],
    ["M9",  19.2, 277.0], ["M9",  25.6, 277.0], ["M9",  32.0, 277.0],
    ["M9", 121.6, 277.0], ["M9", 128.0, 277.0], ["M9",  19.2, 279.0],
    ["M9",  25.6, 279.0], ["M9",  32.0, 279.0], ["M9", 121.6, 279.0],
    ["M9", 128.0, 279.0], ["M9",  19.2, 281.0], ["M9",  25.6, 281.0],
    ["M9",  32.0, 281.0], ["M9", 121.6, 281.0], ["M9", 128.0, 281.0],
    ["M9",  70.4, 319.0], ["M9",  76.8, 319.0], ["M9",  70.4, 321.0],
    ["M9",  76.8, 321.0], ["M9",  70.4, 323.0], ["M9",  76.8, 323.0],
    ["M9",  70.4, 325.0], ["M9",  76.8, 325.0], ["M9",  70.4, 327.0],
    ["M9",  76.8, 327.0], ["M9",  70.4, 329.0], ["M9",  76.8, 329.0],
    ["M9",  70.4, 331.0], ["M9",  76.8, 331.0], ["M9",  19.2, 369.0],
    ["M9",  25.6, 369.0], ["M9",  32.0, 369.0], ["M9", 121.6, 369.0],
    ["M9", 128.0, 369.0], ["M9",  19.2, 371.0], ["M9",  25.6, 371.0],
    ["M9",  32.0, 371.0], ["M9", 121.6, 371.0], ["M9", 128.0, 371.0],
    ["M9",  19.2, 373.0], ["M9",  25.6, 373.0], ["M9",  32.0, 373.0],
    ["M9", 121.6, 373.0], ["M9", 128.0, 373.0], ["M9",  19.2, 375.0],
    ["M9",  25.6, 375.0], ["M9",  32.0, 375.0], ["M9", 121.6, 375.0],
    ["M9", 128.0, 375.0], ["M9",  19.2, 377.0], ["M9",  25.6, 377.0],
    ["M9",  32.0, 377.0], ["M9", 121.6, 377.0], ["M9", 128.0, 377.0],
    ["M9",  19.2, 379.0], ["M9",  25.6, 379.0], ["M9",  32.0, 379.0],
    ["M9", 121.6, 379.0], ["M9", 128.0, 379.0], ["M9",  19.2, 381.0],
    ["M9",  25.6, 381.0], ["M9",  32.0, 381.0], ["M9", 121.6, 381.0],
    ["M9", 128.0, 381.0], ["M9",  70.4, 419.0], ["M9",  76.8, 419.0],
    ["M9",  70.4, 421.0], ["M9",  76.8, 421.0], ["M9",  70.4, 423.0],
    ["M9",  76.8, 423.0], ["M9",  70.4, 425.0], ["M9",  76.8, 425.0],
    ["M9",  70.4, 427.0], ["M9",  76.8, 427.0], ["M9",  70.4, 429.0],
    ["M9",  76.8, 429.0], ["M9",  70.4, 431.0], ["M9",  76.8, 431.0],
    ["M9",  19.2, 469.0], ["M9",  25.6, 469.0], ["M9",  32.0, 469.0],
    ["M9", 121.6, 469.0], ["M9", 128.0, 469.0], ["M9",  19.2, 471.0],
    ["M9",  25.6, 471.0], ["M9",  32.0, 471.0], ["M9", 121.6, 471.0],
    ["M9", 128.0, 471.0], ["M9",  19.2, 473.0], ["M9",  25.6, 473.0],
    ["M9",  32.0, 473.0], ["M9", 121.6, 473.0], ["M9", 128.0, 473.0],
    ["M9",  19.2, 475.0], ["M9",  25.6, 475.0], ["M9",  32.0, 475.0],
    ["M9", 121.6, 475.0], ["M9", 128.0, 475.0], ["M9",  19.2, 477.0],
    ["M9",  25.6, 477.0], ["M9",  32.0, 477.0], ["M9", 121.6, 477.0],
    ["M9", 128.0, 477.0], ["M9",  19.2, 479.0], ["M9",  25.6, 479.0],
    ["M9",  32.0, 479.0], ["M9", 121.6, 479.0], ["M9", 128.0, 479.0],
    ["M9",  19.2, 481.0], ["M9",  25.6, 481.0], ["M9",  32.0, 481.0],
    ["M9", 121.6, 481.0], ["M9", 128.0, 481.0],
]
