include = ["signoff/ite.limits.toml", "signoff/ite_bumps.toml"]
design = "$build/design.json"

# ECO 1 of release 1.3 (eco/): the patched RTL, copied and patched by make
# into build/ite_eco1, its synthesis, and the layout that the ECO stages
# make from release 1.3's final database. Sign-off reads the DEF, since the
# layout database is of a newer schema than its own OpenROAD reads.
[vars]
build = "build/ite_eco1"
stage = "8_2_final"
ir_corner = "TT"
start = "build/ite/layout/8_2_final.def"

[files]
synth = "$build/synth/ite.v"
def = "$build/layout/$stage.def"
gds = "$build/layout/ite.gds"

# Release 1.3's layout stays as it was, apart from the cells that the ECO
# adds. The ECO also removes the fillers on the sites that its gates take
# and fills what is left of those sites again, but the check leaves filler
# cells out, so they need no entry under except (one that matches no
# change fails).
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The ECO's own targets, derived in runs/eco1_reset.rst: one gate for each
# of the 80 counter flags (16 entries of 5), no start cell removed, moved
# or resized, and at most 200 nets routed again (the 80 data nets cut by
# the gates, the 80 new ones, and the 38 nets of the reset tree that can
# take a gate, rounded up to leave room for the router's neighbours).
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

[[mode]]
name = "func"
sdc = ["flow/constraints/ite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ite_shift.sdc"]

# Ports that the specification's limits leave out: the clock and reset pins
# in both modes, the scan pins, and every port in shift mode. Shift keeps the
# functional budgets, and the scan pins have 2 ns of each 10 ns cycle outside.
# In functional mode the scan pins are quiet and keep 0.2 ns, so that their
# paths are still timed.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "reg_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "reg_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ch_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cph_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rp_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SRAM macros with our own models, since the kit's are missing or have other ports
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Fields that the interface specification defines as 0
[[allow]]
what = "constant_output"
names = ["ch_mreq_desc[48]", "ch_mreq_desc[49]", "ch_mreq_desc[50]", "ch_mreq_desc[51]", "ch_mreq_desc[52]", "ch_mreq_desc[53]", "ch_mreq_desc[54]", "ch_mreq_desc[55]", "ch_mreq_desc[56]"]
reason = "bits 56:48 of a metadata request are 0 in the interface specification"

[[allow]]
what = "unread_input"
names = ["fe_req_desc[19]", "fe_req_desc[20]", "fe_req_desc[21]", "fe_req_desc[22]", "fe_req_desc[23]", "fe_req_desc[24]", "fe_req_desc[25]", "fe_req_desc[26]", "fe_req_desc[27]", "fe_req_desc[28]", "fe_req_desc[29]", "fe_req_desc[30]", "fe_req_desc[31]", "fe_req_desc[32]", "fe_req_desc[33]", "fe_req_desc[34]", "fe_req_desc[35]", "fe_req_desc[36]", "fe_req_desc[37]", "fe_req_desc[38]", "fe_req_desc[39]", "fe_req_desc[40]", "fe_req_desc[41]", "fe_req_desc[42]", "fe_req_desc[43]", "fe_req_desc[44]", "fe_req_desc[45]", "fe_req_desc[46]", "fe_req_desc[47]", "fe_req_desc[48]", "fe_req_desc[49]", "fe_req_desc[50]", "fe_req_desc[51]", "fe_req_desc[52]", "fe_req_desc[53]", "fe_req_desc[54]", "fe_req_desc[55]", "fe_req_desc[56]", "fe_req_desc[57]"]
reason = "bits 57:19 of a request descriptor are 0 in the interface specification"

[[allow]]
what = "unread_input"
names = ["ch_in_side[56]"]
reason = "bit 56 of a channel beat's side word is 0 in the interface specification"

[[allow]]
what = "unread_input"
names = ["cph_pad[56]", "cph_pad[57]", "cph_pad[58]", "cph_pad[59]", "cph_pad[60]", "cph_pad[61]", "cph_pad[62]", "cph_pad[63]"]
reason = "a MAC is 56 bits, so only pad bits 55:0 are used"

# register port: request level into the core, acknowledge level back
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.port_req", "u_regs.core_ack"]
modes = ["func"]
reason = "four-phase handshake levels, each held until the other side answers"

# register port: words held while the request or acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.port_write", "u_regs.u_port.port_addr", "u_regs.u_port.port_wdata", "u_regs.core_rdata"]
modes = ["func"]
reason = "held words, read only under the synchronized request or acknowledge of the other side"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous pins, each into the two-flop reset synchronizer of its own clock"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; functional mode holds scan_en at 0"

[power]
mode = "func"
corner = "$ir_corner"
