include = "signoff/cfeb.limits.toml"
design = "design.json"

[files]
synth = "build/cfeb/synth/cfeb.v"
def = "build/cfeb/6_final.def"
gds = "build/cfeb/cfeb.gds"

# POWER GOALS
# Release 1.4 clocks only the registers whose next value can differ. Its own
# goals at tt on the workload are derived in the specification (Power
# consumption): clock and registers at most 27 mW, logic at most 39 mW.
[[goal]]
figure = "clock_register_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 27

[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 39

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cfeb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfeb_shift.sdc"]

# MACROS
# The views are run-time copies with antenna gate areas on every input and
# without the 0.04 ns pin slew limit.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cfeb/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/cfeb/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/cfeb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/cfeb/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's SRAM views limit these pins to 0.04 ns, below any driver's slew; the design-wide 0.75 ns bound holds them"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_toggle", "u_register_port.port_idle", "u_register_port.ack_toggle"]
gated_by = ["u_register_port.core_armed", "u_register_port.u_port_idle.q", "u_register_port.u_core_running.q"]
reason = "register port toggles, each into a two-flop synchronizer of the other clock, cleared while the other side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_we", "u_register_port.held_addr", "u_register_port.held_wdata", "u_register_port.read_hold"]
reason = "held access and read data, loaded only while the toggle that announces them is unanswered"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous resets, released through a two-flop synchronizer in each domain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no writable register is wider than 12 bits"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# POWER
# The chip grid feeds the block only at the ends of its met5 straps on the
# west and east edges. The lists below are written by flow/pdn.tcl into
# reports/floorplan/power_sources.toml for the frozen outline and copied here,
# and make signoff fails where the two differ.
[power]
sources.VDD = [
  ["met5", 1.600, 38.080],
  ["met5", 2027.460, 38.080],
  ["met5", 1.600, 65.280],
  ["met5", 2027.460, 65.280],
  ["met5", 1.600, 92.480],
  ["met5", 2027.460, 92.480],
  ["met5", 1.600, 119.680],
  ["met5", 2027.460, 119.680],
  ["met5", 1.600, 146.880],
  ["met5", 2027.460, 146.880],
  ["met5", 1.600, 174.080],
  ["met5", 2027.460, 174.080],
  ["met5", 1.600, 201.280],
  ["met5", 2027.460, 201.280],
  ["met5", 1.600, 228.480],
  ["met5", 2027.460, 228.480],
  ["met5", 1.600, 255.680],
  ["met5", 2027.460, 255.680],
  ["met5", 1.600, 282.880],
  ["met5", 2027.460, 282.880],
  ["met5", 1.600, 310.080],
  ["met5", 2027.460, 310.080],
  ["met5", 1.600, 337.280],
  ["met5", 2027.460, 337.280],
  ["met5", 1.600, 364.480],
  ["met5", 2027.460, 364.480],
  ["met5", 1.600, 391.680],
  ["met5", 2027.460, 391.680],
  ["met5", 1.600, 418.880],
  ["met5", 2027.460, 418.880],
  ["met5", 1.600, 446.080],
  ["met5", 2027.460, 446.080],
  ["met5", 1.600, 473.280],
  ["met5", 2027.460, 473.280],
  ["met5", 1.600, 500.480],
  ["met5", 2027.460, 500.480],
  ["met5", 1.600, 527.680],
  ["met5", 2027.460, 527.680],
  ["met5", 1.600, 554.880],
  ["met5", 2027.460, 554.880],
  ["met5", 1.600, 582.080],
  ["met5", 2027.460, 582.080],
  ["met5", 1.600, 609.280],
  ["met5", 2027.460, 609.280],
  ["met5", 1.600, 636.480],
  ["met5", 2027.460, 636.480],
  ["met5", 1.600, 663.680],
  ["met5", 2027.460, 663.680],
  ["met5", 1.600, 690.880],
  ["met5", 2027.460, 690.880],
  ["met5", 1.600, 718.080],
  ["met5", 2027.460, 718.080],
  ["met5", 1.600, 745.280],
  ["met5", 2027.460, 745.280],
  ["met5", 1.600, 772.480],
  ["met5", 2027.460, 772.480],
  ["met5", 1.600, 799.680],
  ["met5", 2027.460, 799.680],
  ["met5", 1.600, 826.880],
  ["met5", 2027.460, 826.880],
  ["met5", 1.600, 854.080],
  ["met5", 2027.460, 854.080],
  ["met5", 1.600, 881.280],
  ["met5", 2027.460, 881.280],
  ["met5", 1.600, 908.480],
  ["met5", 2027.460, 908.480],
  ["met5", 1.600, 935.680],
  ["met5", 2027.460, 935.680],
  ["met5", 1.600, 962.880],
  ["met5", 2027.460, 962.880],
  ["met5", 1.600, 990.080],
  ["met5", 2027.460, 990.080],
  ["met5", 1.600, 1017.280],
  ["met5", 2027.460, 1017.280],
  ["met5", 1.600, 1044.480],
  ["met5", 2027.460, 1044.480],
  ["met5", 1.600, 1071.680],
  ["met5", 2027.460, 1071.680],
  ["met5", 1.600, 1098.880],
  ["met5", 2027.460, 1098.880],
  ["met5", 1.600, 1126.080],
  ["met5", 2027.460, 1126.080],
  ["met5", 1.600, 1153.280],
  ["met5", 2027.460, 1153.280],
  ["met5", 1.600, 1180.480],
  ["met5", 2027.460, 1180.480],
  ["met5", 1.600, 1207.680],
  ["met5", 2027.460, 1207.680],
  ["met5", 1.600, 1234.880],
  ["met5", 2027.460, 1234.880],
  ["met5", 1.600, 1262.080],
  ["met5", 2027.460, 1262.080],
  ["met5", 1.600, 1289.280],
  ["met5", 2027.460, 1289.280],
  ["met5", 1.600, 1316.480],
  ["met5", 2027.460, 1316.480],
  ["met5", 1.600, 1343.680],
  ["met5", 2027.460, 1343.680],
  ["met5", 1.600, 1370.880],
  ["met5", 2027.460, 1370.880],
  ["met5", 1.600, 1398.080],
  ["met5", 2027.460, 1398.080],
  ["met5", 1.600, 1425.280],
  ["met5", 2027.460, 1425.280],
]
sources.VSS = [
  ["met5", 1.600, 24.480],
  ["met5", 2027.460, 24.480],
  ["met5", 1.600, 51.680],
  ["met5", 2027.460, 51.680],
  ["met5", 1.600, 78.880],
  ["met5", 2027.460, 78.880],
  ["met5", 1.600, 106.080],
  ["met5", 2027.460, 106.080],
  ["met5", 1.600, 133.280],
  ["met5", 2027.460, 133.280],
  ["met5", 1.600, 160.480],
  ["met5", 2027.460, 160.480],
  ["met5", 1.600, 187.680],
  ["met5", 2027.460, 187.680],
  ["met5", 1.600, 214.880],
  ["met5", 2027.460, 214.880],
  ["met5", 1.600, 242.080],
  ["met5", 2027.460, 242.080],
  ["met5", 1.600, 269.280],
  ["met5", 2027.460, 269.280],
  ["met5", 1.600, 296.480],
  ["met5", 2027.460, 296.480],
  ["met5", 1.600, 323.680],
  ["met5", 2027.460, 323.680],
  ["met5", 1.600, 350.880],
  ["met5", 2027.460, 350.880],
  ["met5", 1.600, 378.080],
  ["met5", 2027.460, 378.080],
  ["met5", 1.600, 405.280],
  ["met5", 2027.460, 405.280],
  ["met5", 1.600, 432.480],
  ["met5", 2027.460, 432.480],
  ["met5", 1.600, 459.680],
  ["met5", 2027.460, 459.680],
  ["met5", 1.600, 486.880],
  ["met5", 2027.460, 486.880],
  ["met5", 1.600, 514.080],
  ["met5", 2027.460, 514.080],
  ["met5", 1.600, 541.280],
  ["met5", 2027.460, 541.280],
  ["met5", 1.600, 568.480],
  ["met5", 2027.460, 568.480],
  ["met5", 1.600, 595.680],
  ["met5", 2027.460, 595.680],
  ["met5", 1.600, 622.880],
  ["met5", 2027.460, 622.880],
  ["met5", 1.600, 650.080],
  ["met5", 2027.460, 650.080],
  ["met5", 1.600, 677.280],
  ["met5", 2027.460, 677.280],
  ["met5", 1.600, 704.480],
  ["met5", 2027.460, 704.480],
  ["met5", 1.600, 731.680],
  ["met5", 2027.460, 731.680],
  ["met5", 1.600, 758.880],
  ["met5", 2027.460, 758.880],
  ["met5", 1.600, 786.080],
  ["met5", 2027.460, 786.080],
  ["met5", 1.600, 813.280],
  ["met5", 2027.460, 813.280],
  ["met5", 1.600, 840.480],
  ["met5", 2027.460, 840.480],
  ["met5", 1.600, 867.680],
  ["met5", 2027.460, 867.680],
  ["met5", 1.600, 894.880],
  ["met5", 2027.460, 894.880],
  ["met5", 1.600, 922.080],
  ["met5", 2027.460, 922.080],
  ["met5", 1.600, 949.280],
  ["met5", 2027.460, 949.280],
  ["met5", 1.600, 976.480],
  ["met5", 2027.460, 976.480],
  ["met5", 1.600, 1003.680],
  ["met5", 2027.460, 1003.680],
  ["met5", 1.600, 1030.880],
  ["met5", 2027.460, 1030.880],
  ["met5", 1.600, 1058.080],
  ["met5", 2027.460, 1058.080],
  ["met5", 1.600, 1085.280],
  ["met5", 2027.460, 1085.280],
  ["met5", 1.600, 1112.480],
  ["met5", 2027.460, 1112.480],
  ["met5", 1.600, 1139.680],
  ["met5", 2027.460, 1139.680],
  ["met5", 1.600, 1166.880],
  ["met5", 2027.460, 1166.880],
  ["met5", 1.600, 1194.080],
  ["met5", 2027.460, 1194.080],
  ["met5", 1.600, 1221.280],
  ["met5", 2027.460, 1221.280],
  ["met5", 1.600, 1248.480],
  ["met5", 2027.460, 1248.480],
  ["met5", 1.600, 1275.680],
  ["met5", 2027.460, 1275.680],
  ["met5", 1.600, 1302.880],
  ["met5", 2027.460, 1302.880],
  ["met5", 1.600, 1330.080],
  ["met5", 2027.460, 1330.080],
  ["met5", 1.600, 1357.280],
  ["met5", 2027.460, 1357.280],
  ["met5", 1.600, 1384.480],
  ["met5", 2027.460, 1384.480],
  ["met5", 1.600, 1411.680],
  ["met5", 2027.460, 1411.680],
]
