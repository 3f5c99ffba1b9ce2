# The compact derivative: revision B's function at 85 MHz, built by the whole flow in a slot of 3,330 x 1,189 um.
include = ["signoff/pecten_pfc_compact.limits.toml", "signoff/power_sources_compact.toml"]
name = "pecten_pfc_compact"
design = "compact/design.json"

[files]
synth = "build/pecten_pfc_compact/synth/pecten_pfc.v"
def = "build/pecten_pfc_compact/repair/final.def"
gds = "build/pecten_pfc_compact/repair/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# sram views
# The run-time LEF copies add ANTENNAGATEAREA to every input pin, which the kit's abstracts lack.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/pecten_pfc_compact/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/pecten_pfc_compact/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_linebuf.u_lb*.u_macro/addr0*", "u_linebuf.u_lb*.u_macro/addr1*", "u_linebuf.u_lb*.u_macro/wmask0*",
        "u_colsum.u_cs*.u_macro/addr0*", "u_colsum.u_cs*.u_macro/addr1*", "u_colsum.u_cs*.u_macro/wmask0*"]
reason = "the SRAM Liberty asks 0.04 ns on its address and mask pins, beyond its own tables and beyond any sky130hd cell at the slow corner"

# port budgets in the other modes
# Each mode's SDC constrains every port. The limits give the scan ports in shift and the
# pixel and register ports in func, and these give the rest. In capture both clocks run at
# 40 ns from the tester, and every port keeps the budget it has in shift.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 2.94]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 2.94]
load_ff = 20

[[timing.port]]
name = ["s_axis_tdata", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast"]
modes = ["shift"]
input_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"]
modes = ["shift"]
output_ns = [0.0, 5.3]
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 20

[[timing.port]]
name = ["s_axis_tdata", "s_axis_tvalid", "s_axis_tuser", "s_axis_tlast"]
modes = ["capture"]
input_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"]
modes = ["capture"]
output_ns = [0.0, 5.3]
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["capture"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["reg_ack", "reg_rdata"]
modes = ["capture"]
output_ns = [0.0, 16.0]
load_ff = 20

[[timing.port]]
name = ["scan_in"]
modes = ["capture"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["scan_out"]
modes = ["capture"]
output_ns = [0.0, 10.0]
load_ff = 20

# crossings
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through their own two-flop synchronisers"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronisers, and both resets are held inactive in shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.request_seen"]
stages = 3
reason = "request and acknowledge toggles of the register bridge, three flip-flops each"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reg_up", "u_regs.pix_up"]
reason = "each domain's reset state, seen in the other as a synchronous clear of its side of the bridge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.transfer_write", "u_regs.transfer_addr", "u_regs.transfer_wdata", "u_regs.read_hold"]
reason = "transfer and read-data registers, held while the toggle crosses and read only after it"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held constant in each mode by case analysis"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_out is tied low in the RTL"

[[rebuilt]]
committed = "signoff/power_sources_compact.toml"
built = "build/pecten_pfc_compact/flow/power_sources.toml"

# stream format
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "the top two bits of the pixel word are zero by the stream format"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the top two bits of the pixel word are ignored by the stream format"
