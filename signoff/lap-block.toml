# Babbitt-LAP sign-off settings of the block: modes, ports, macros and crossings

# the clocks check on 100,000 cells ran past its stock time-out; it finished in 95 minutes at six times
patience = 6

[[mode]]
name = "func"
sdc = ["constraints/lap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lap_shift.sdc"]

# inputs come from a neighbour's mid-size buffer
[[timing.port]]
name = ["clk", "rp_clk", "rst_n", "rp_rst_n", "scan_en", "test_mode", "scan_in", "ldret*", "hopdat_*", "hopreq_ready",
        "agu*", "iss*", "rtr*", "rp_req", "rp_we", "rp_addr", "rp_wdata"]
driver = "BUFx4_ASAP7_75t_R"

# outputs drive one such buffer over a channel
[[timing.port]]
name = ["hopreq_valid", "hopreq_addr", "hopreq_size", "hopreq_id", "vfy*", "rpl_*", "rp_ack", "rp_rdata", "scan_out"]
load_ff = 4

# scan shift: data and scan ports at 40% of the period, the register port as in functional mode
[[timing.port]]
name = ["scan_in", "scan_out", "ldret*", "hopdat_*", "hopreq_ready", "agu*", "iss*", "rtr*", "hopreq_valid", "hopreq_addr",
        "hopreq_size", "hopreq_id", "vfy*", "rpl_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode take 40% of their clock's period, as in shift: 0.5 ns on the core chains and
# 4 ns on the rp_clk chain, which this bound also covers
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rp_req", "rp_we", "rp_addr", "rp_wdata", "rp_ack", "rp_rdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# register port into clk
[[crossing]]
scheme = "synchroniser"
from = ["rp_req"]
reason = "request of the four-phase register port, from the requester's rp_clk domain"

[[crossing]]
scheme = "qualified"
from = ["rp_we", "rp_addr", "rp_wdata"]
reason = "held by the requester from before the request until the acknowledge, read only once the synchronized request is seen"

# register port back into rp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack"]
reason = "acknowledge of the four-phase handshake, two stages in rp_clk, then the rp_ack register"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_hold"]
reason = "read data loaded in clk only at the access, once for each request, since the core reset does not reset the acknowledge; loaded into rp_rdata on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func"]
reason = "each raw reset feeds only its two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after a first global placement"

# reserved CONTROL bits
[[allow]]
what = "unread_input"
names = ["rp_wdata[3]", "rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]", "rp_wdata[9]", "rp_wdata[10]", "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]"]
reason = "CONTROL defines bits 0 to 2 and 31; a write ignores the reserved bits 3 to 30, and no other register is writable"
