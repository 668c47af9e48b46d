include = "signoff/cfeb.limits.toml"
design = "design.json"

[files]
synth = "build/cfeb/synth/cfeb.v"
def = "build/cfeb/6_final.def"
gds = "build/cfeb/cfeb.gds"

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
# The chip grid feeds the block at both ends of every met5 strap, on the west
# and east edges. The floorplan stage writes these points, one a strap end and
# net, to build/cfeb/reports/floorplan/power_sources.toml, and they are copied
# here once the outline is frozen:
# [power]
# sources.VDD = [["met5", X_WEST, Y_STRAP], ["met5", X_EAST, Y_STRAP], ...]
# sources.VSS = [["met5", X_WEST, Y_STRAP], ["met5", X_EAST, Y_STRAP], ...]
