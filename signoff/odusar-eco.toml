# Sign-off of an ECO on the routed base: the same limits, the patched RTL and
# bench, and the frozen check against the base (signoff run ... -D variant=b)
include = "signoff/odusar.limits.toml"
name = "odusar-eco-$variant"
design = "build/eco/$variant/src/design.json"
patience = 4

[vars]
variant = "a"
base = "build/odusar/final"

[files]
synth = "build/eco/$variant/synth/odusar.v"
def = "build/eco/$variant/final/odusar.def"
gds = "build/eco/$variant/final/odusar.gds"

# A metal-only change: no cell moved, added or removed, and via4 and met5 as in the base
[frozen]
start = "$base/odusar.def"
keep = ["base_layers", "placement", "pins", "outline"]
layers = ["via4", "met5"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/odusar/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/odusar/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
model = ["tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/odusar/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/odusar/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib"
model = ["tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Structure
[[allow]]
what = "constant_output"
names = ["fab_tx_bytes[0]", "fab_tx_bytes[1]", "fab_tx_bytes[2]", "fab_tx_bytes[3]"]
reason = "every packet word is whole, so the byte count is always 16 and its low four bits are zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field, nominal Cm, has 14 bits; the upper write data bits are reserved"

# Crossings in the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_line_rx.write_gray", "u_line_rx.read_gray", "u_line_tx.write_gray", "u_line_tx.read_gray"]
stages = 3
reason = "word FIFO pointers in Gray code, one bit changing for each word"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.apply_request", "u_apb_regs.apply_ack", "u_apb_regs.read_request", "u_apb_regs.read_ack", "u_line_tx.underrun_toggle"]
stages = 3
reason = "toggles of the apply and read handshakes and of the underrun event, each held until the other side answers or for a line frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_rx.data_enable_core"]
stages = 2
reason = "level that changes only when the receive side is provisioned or stops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_control.u_core_reset_sync.first", "u_clock_control.u_core_reset_sync.second"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_regs.u_apb_reset_sync.first", "u_apb_regs.u_apb_reset_sync.second"]
modes = ["func"]
reason = "asynchronous APB reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["otn_rx_rst_n"]
to = ["u_line_rx.u_line_reset_sync.first", "u_line_rx.u_line_reset_sync.second"]
modes = ["func"]
reason = "asynchronous receive line reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["otn_tx_rst_n"]
to = ["u_line_tx.u_line_reset_sync.first", "u_line_tx.u_line_reset_sync.second"]
modes = ["func"]
reason = "asynchronous transmit line reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.apb_up", "u_apb_regs.core_up", "u_line_rx.core_up", "u_line_rx.line_up", "u_line_tx.core_up", "u_line_tx.line_up"]
modes = ["func"]
reason = "a domain's up flag clears the peer's synchronizer at once when the domain is reset, and is released through it"

[[crossing]]
scheme = "qualified"
from = ["u_line_rx.storage"]
to = ["u_line_rx.head"]
reason = "receive FIFO words, read only after the write pointer has passed the pointer synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_line_tx.storage"]
to = ["u_line_tx.head"]
reason = "transmit FIFO words, read only after the write pointer has passed the pointer synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.send_rx", "u_apb_regs.send_tx", "u_apb_regs.send_cm"]
to = ["u_apb_regs.prov_rx", "u_apb_regs.prov_tx", "u_apb_regs.cm_nominal"]
reason = "provisioning copy, held from before the apply request toggles until the acknowledge returns, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.read_addr_hold"]
to = ["u_apb_regs.read_addr"]
reason = "core register read address, held from before the read request toggles until the access ends, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_data", "u_apb_regs.hold_error"]
to = ["u_apb_regs.apb_prdata", "u_apb_regs.apb_pslverr"]
reason = "core register read result, loaded before the acknowledge toggles and taken on the synchronized acknowledge"
