include = "signoff/lugger_ise.limits.toml"
design = "design.json"
# A flat block of about 100,000 cells and 22 macros: every tool gets four
# times its default time-out.
patience = 4

# the flow variant judged (make signoff passes FLOW_VARIANT)
[vars]
variant = "c1"

[files]
synth = "build/flow/results/asap7/lugger_ise/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/lugger_ise/$variant/6_final.odb"
gds = "build/flow/results/asap7/lugger_ise/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lugger_ise_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lugger_ise_shift.sdc"]

# macros with our own behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["csr.request"]
to = ["csr.request_synchronizer.first_stage"]
reason = "the register-port request is a level that stays high until the acknowledge returns, and enters clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["csr.core_ack"]
to = ["csr.ack_synchronizer.first_stage"]
reason = "the acknowledge is a level that stays high until the request falls, and enters clk_csr through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["csr.request_write", "csr.request_address", "csr.request_data"]
to = ["csr.command_write", "csr.command_address", "csr.command_data"]
reason = "the host holds the write flag, address and write data while the request is high, and clk_core loads them only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["csr.core_read_data"]
to = ["csr.csr_rdata"]
reason = "the read data is loaded at the core edge that raises the acknowledge and held until the next request, and clk_csr loads it in the first cycle of the synchronized acknowledge, two flops later"

# Reset entries name their mode. The shift constraints leave scan_en free,
# so that its setup and hold are timed in shift mode, and sign-off then
# searches the shift mode for crossings as well: there the three resets
# reach the same synchronizers as in func, and each mode has its entries.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset.first_stage", "core_reset.second_stage"]
modes = ["func"]
reason = "asynchronous core reset, asserted at any time and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["tx.fabric_reset.first_stage", "tx.fabric_reset.second_stage"]
modes = ["func"]
reason = "asynchronous fabric reset, asserted at any time and released through the pass-through's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["csr.csr_reset.first_stage", "csr.csr_reset.second_stage", "csr.handshake_reset.first_stage", "csr.handshake_reset.second_stage"]
modes = ["func"]
reason = "asynchronous register-port reset, released through one synchronizer on clk_csr and one on clk_core for the core side of the handshake"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset.first_stage", "core_reset.second_stage"]
modes = ["shift"]
reason = "in shift mode, as in func: the asynchronous core reset reaches clk_core through the core reset synchronizer alone"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["tx.fabric_reset.first_stage", "tx.fabric_reset.second_stage"]
modes = ["shift"]
reason = "in shift mode, as in func: the asynchronous fabric reset reaches clk_fabric through the pass-through's reset synchronizer alone"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["csr.csr_reset.first_stage", "csr.csr_reset.second_stage", "csr.handshake_reset.first_stage", "csr.handshake_reset.second_stage"]
modes = ["shift"]
reason = "in shift mode, as in func: the asynchronous register-port reset reaches clk_csr and clk_core through its two synchronizers alone"

# outputs fixed by alignment and channel interleave
[[allow]]
what = "constant_output"
names = ["rd_araddr[0]", "rd_araddr[1]", "rd_araddr[2]", "rd_araddr[3]", "rd_arsize[0]", "rd_arsize[2]"]
reason = "every read fetches a 16-byte key-table entry or 64-byte index blocks, so the read address is 16-byte aligned and ARSIZE is 4 or 6"

[[allow]]
what = "constant_output"
names = ["wr*_awaddr[0]", "wr*_awaddr[1]", "wr*_awaddr[2]", "wr*_awaddr[8]", "wr*_awaddr[9]"]
reason = "elements are 8, 16 or 32 bytes and aligned to their size, and write master c carries only addresses whose bits 9:8 equal c"

# response bits that carry no error information
[[allow]]
what = "unread_input"
names = ["rd_rresp[0]", "wr*_bresp[0]"]
reason = "a response is an error when bit 1 is set (SLVERR or DECERR), and bit 0 only tells OKAY from EXOKAY or SLVERR from DECERR"

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched by location after global placement"

# Power is taken over the workload's payload traffic, between the marks that
# the bench prints, so the reset and the idle tail do not dilute it.
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Each rail is fed as the package bumps feed it, by points on the M9 straps
# under each pad. The list is generated from the placed database by
# openroad -python -no_init -exit -no_splash scripts/power_sources.py build/flow/results/asap7/lugger_ise/a1/3_place.odb
# 28 VDD and 24 VSS sites, 50 um apart on each rail, 16 um pads
[power.sources]
VDD = [
  ["M9", 10.530, 9.235], ["M9", 10.530, 15.235], ["M9", 10.530, 21.235],
  ["M9", 15.930, 9.235], ["M9", 15.930, 15.235], ["M9", 15.930, 21.235],
  ["M9", 10.530, 59.235], ["M9", 10.530, 65.235], ["M9", 10.530, 71.235],
  ["M9", 15.930, 59.235], ["M9", 15.930, 65.235], ["M9", 15.930, 71.235],
  ["M9", 10.530, 109.235], ["M9", 10.530, 115.235], ["M9", 10.530, 121.235],
  ["M9", 15.930, 109.235], ["M9", 15.930, 115.235], ["M9", 15.930, 121.235],
  ["M9", 10.530, 159.235], ["M9", 10.530, 165.235], ["M9", 10.530, 171.235],
  ["M9", 15.930, 159.235], ["M9", 15.930, 165.235], ["M9", 15.930, 171.235],
  ["M9", 59.130, 9.235], ["M9", 59.130, 15.235], ["M9", 59.130, 21.235],
  ["M9", 64.530, 9.235], ["M9", 64.530, 15.235], ["M9", 64.530, 21.235],
  ["M9", 69.930, 9.235], ["M9", 69.930, 15.235], ["M9", 69.930, 21.235],
  ["M9", 59.130, 59.235], ["M9", 59.130, 65.235], ["M9", 59.130, 71.235],
  ["M9", 64.530, 59.235], ["M9", 64.530, 65.235], ["M9", 64.530, 71.235],
  ["M9", 69.930, 59.235], ["M9", 69.930, 65.235], ["M9", 69.930, 71.235],
  ["M9", 59.130, 109.235], ["M9", 59.130, 115.235], ["M9", 59.130, 121.235],
  ["M9", 64.530, 109.235], ["M9", 64.530, 115.235], ["M9", 64.530, 121.235],
  ["M9", 69.930, 109.235], ["M9", 69.930, 115.235], ["M9", 69.930, 121.235],
  ["M9", 59.130, 159.235], ["M9", 59.130, 165.235], ["M9", 59.130, 171.235],
  ["M9", 64.530, 159.235], ["M9", 64.530, 165.235], ["M9", 64.530, 171.235],
  ["M9", 69.930, 159.235], ["M9", 69.930, 165.235], ["M9", 69.930, 171.235],
  ["M9", 107.730, 9.235], ["M9", 107.730, 15.235], ["M9", 107.730, 21.235],
  ["M9", 113.130, 9.235], ["M9", 113.130, 15.235], ["M9", 113.130, 21.235],
  ["M9", 118.530, 9.235], ["M9", 118.530, 15.235], ["M9", 118.530, 21.235],
  ["M9", 107.730, 59.235], ["M9", 107.730, 65.235], ["M9", 107.730, 71.235],
  ["M9", 113.130, 59.235], ["M9", 113.130, 65.235], ["M9", 113.130, 71.235],
  ["M9", 118.530, 59.235], ["M9", 118.530, 65.235], ["M9", 118.530, 71.235],
  ["M9", 107.730, 109.235], ["M9", 107.730, 115.235], ["M9", 107.730, 121.235],
  ["M9", 113.130, 109.235], ["M9", 113.130, 115.235], ["M9", 113.130, 121.235],
  ["M9", 118.530, 109.235], ["M9", 118.530, 115.235], ["M9", 118.530, 121.235],
  ["M9", 107.730, 159.235], ["M9", 107.730, 165.235], ["M9", 107.730, 171.235],
  ["M9", 113.130, 159.235], ["M9", 113.130, 165.235], ["M9", 113.130, 171.235],
  ["M9", 118.530, 159.235], ["M9", 118.530, 165.235], ["M9", 118.530, 171.235],
  ["M9", 156.330, 9.235], ["M9", 156.330, 15.235], ["M9", 156.330, 21.235],
  ["M9", 161.730, 9.235], ["M9", 161.730, 15.235], ["M9", 161.730, 21.235],
  ["M9", 167.130, 9.235], ["M9", 167.130, 15.235], ["M9", 167.130, 21.235],
  ["M9", 156.330, 59.235], ["M9", 156.330, 65.235], ["M9", 156.330, 71.235],
  ["M9", 161.730, 59.235], ["M9", 161.730, 65.235], ["M9", 161.730, 71.235],
  ["M9", 167.130, 59.235], ["M9", 167.130, 65.235], ["M9", 167.130, 71.235],
  ["M9", 156.330, 109.235], ["M9", 156.330, 115.235], ["M9", 156.330, 121.235],
  ["M9", 161.730, 109.235], ["M9", 161.730, 115.235], ["M9", 161.730, 121.235],
  ["M9", 167.130, 109.235], ["M9", 167.130, 115.235], ["M9", 167.130, 121.235],
  ["M9", 156.330, 159.235], ["M9", 156.330, 165.235], ["M9", 156.330, 171.235],
  ["M9", 161.730, 159.235], ["M9", 161.730, 165.235], ["M9", 161.730, 171.235],
  ["M9", 167.130, 159.235], ["M9", 167.130, 165.235], ["M9", 167.130, 171.235],
  ["M9", 210.330, 9.235], ["M9", 210.330, 15.235], ["M9", 210.330, 21.235],
  ["M9", 215.730, 9.235], ["M9", 215.730, 15.235], ["M9", 215.730, 21.235],
  ["M9", 210.330, 59.235], ["M9", 210.330, 65.235], ["M9", 210.330, 71.235],
  ["M9", 215.730, 59.235], ["M9", 215.730, 65.235], ["M9", 215.730, 71.235],
  ["M9", 210.330, 109.235], ["M9", 210.330, 115.235], ["M9", 210.330, 121.235],
  ["M9", 215.730, 109.235], ["M9", 215.730, 115.235], ["M9", 215.730, 121.235],
  ["M9", 210.330, 159.235], ["M9", 210.330, 165.235], ["M9", 210.330, 171.235],
  ["M9", 215.730, 159.235], ["M9", 215.730, 165.235], ["M9", 215.730, 171.235],
  ["M9", 258.930, 9.235], ["M9", 258.930, 15.235], ["M9", 258.930, 21.235],
  ["M9", 264.330, 9.235], ["M9", 264.330, 15.235], ["M9", 264.330, 21.235],
  ["M9", 269.730, 9.235], ["M9", 269.730, 15.235], ["M9", 269.730, 21.235],
  ["M9", 258.930, 59.235], ["M9", 258.930, 65.235], ["M9", 258.930, 71.235],
  ["M9", 264.330, 59.235], ["M9", 264.330, 65.235], ["M9", 264.330, 71.235],
  ["M9", 269.730, 59.235], ["M9", 269.730, 65.235], ["M9", 269.730, 71.235],
  ["M9", 258.930, 109.235], ["M9", 258.930, 115.235], ["M9", 258.930, 121.235],
  ["M9", 264.330, 109.235], ["M9", 264.330, 115.235], ["M9", 264.330, 121.235],
  ["M9", 269.730, 109.235], ["M9", 269.730, 115.235], ["M9", 269.730, 121.235],
  ["M9", 258.930, 159.235], ["M9", 258.930, 165.235], ["M9", 258.930, 171.235],
  ["M9", 264.330, 159.235], ["M9", 264.330, 165.235], ["M9", 264.330, 171.235],
  ["M9", 269.730, 159.235], ["M9", 269.730, 165.235], ["M9", 269.730, 171.235],
  ["M9", 307.530, 9.235], ["M9", 307.530, 15.235], ["M9", 307.530, 21.235],
  ["M9", 312.930, 9.235], ["M9", 312.930, 15.235], ["M9", 312.930, 21.235],
  ["M9", 318.330, 9.235], ["M9", 318.330, 15.235], ["M9", 318.330, 21.235],
  ["M9", 307.530, 59.235], ["M9", 307.530, 65.235], ["M9", 307.530, 71.235],
  ["M9", 312.930, 59.235], ["M9", 312.930, 65.235], ["M9", 312.930, 71.235],
  ["M9", 318.330, 59.235], ["M9", 318.330, 65.235], ["M9", 318.330, 71.235],
  ["M9", 307.530, 109.235], ["M9", 307.530, 115.235], ["M9", 307.530, 121.235],
  ["M9", 312.930, 109.235], ["M9", 312.930, 115.235], ["M9", 312.930, 121.235],
  ["M9", 318.330, 109.235], ["M9", 318.330, 115.235], ["M9", 318.330, 121.235],
  ["M9", 307.530, 159.235], ["M9", 307.530, 165.235], ["M9", 307.530, 171.235],
  ["M9", 312.930, 159.235], ["M9", 312.930, 165.235], ["M9", 312.930, 171.235],
  ["M9", 318.330, 159.235], ["M9", 318.330, 165.235], ["M9", 318.330, 171.235]
]
VSS = [
  ["M9", 34.830, 34.235], ["M9", 34.830, 40.235], ["M9", 34.830, 46.235],
  ["M9", 40.230, 34.235], ["M9", 40.230, 40.235], ["M9", 40.230, 46.235],
  ["M9", 45.630, 34.235], ["M9", 45.630, 40.235], ["M9", 45.630, 46.235],
  ["M9", 34.830, 84.235], ["M9", 34.830, 90.235], ["M9", 34.830, 96.235],
  ["M9", 40.230, 84.235], ["M9", 40.230, 90.235], ["M9", 40.230, 96.235],
  ["M9", 45.630, 84.235], ["M9", 45.630, 90.235], ["M9", 45.630, 96.235],
  ["M9", 34.830, 134.235], ["M9", 34.830, 140.235], ["M9", 34.830, 146.235],
  ["M9", 40.230, 134.235], ["M9", 40.230, 140.235], ["M9", 40.230, 146.235],
  ["M9", 45.630, 134.235], ["M9", 45.630, 140.235], ["M9", 45.630, 146.235],
  ["M9", 34.830, 184.235], ["M9", 34.830, 190.235], ["M9", 34.830, 196.235],
  ["M9", 40.230, 184.235], ["M9", 40.230, 190.235], ["M9", 40.230, 196.235],
  ["M9", 45.630, 184.235], ["M9", 45.630, 190.235], ["M9", 45.630, 196.235],
  ["M9", 83.430, 34.235], ["M9", 83.430, 40.235], ["M9", 83.430, 46.235],
  ["M9", 88.830, 34.235], ["M9", 88.830, 40.235], ["M9", 88.830, 46.235],
  ["M9", 94.230, 34.235], ["M9", 94.230, 40.235], ["M9", 94.230, 46.235],
  ["M9", 83.430, 84.235], ["M9", 83.430, 90.235], ["M9", 83.430, 96.235],
  ["M9", 88.830, 84.235], ["M9", 88.830, 90.235], ["M9", 88.830, 96.235],
  ["M9", 94.230, 84.235], ["M9", 94.230, 90.235], ["M9", 94.230, 96.235],
  ["M9", 83.430, 134.235], ["M9", 83.430, 140.235], ["M9", 83.430, 146.235],
  ["M9", 88.830, 134.235], ["M9", 88.830, 140.235], ["M9", 88.830, 146.235],
  ["M9", 94.230, 134.235], ["M9", 94.230, 140.235], ["M9", 94.230, 146.235],
  ["M9", 83.430, 184.235], ["M9", 83.430, 190.235], ["M9", 83.430, 196.235],
  ["M9", 88.830, 184.235], ["M9", 88.830, 190.235], ["M9", 88.830, 196.235],
  ["M9", 94.230, 184.235], ["M9", 94.230, 190.235], ["M9", 94.230, 196.235],
  ["M9", 132.030, 34.235], ["M9", 132.030, 40.235], ["M9", 132.030, 46.235],
  ["M9", 137.430, 34.235], ["M9", 137.430, 40.235], ["M9", 137.430, 46.235],
  ["M9", 142.830, 34.235], ["M9", 142.830, 40.235], ["M9", 142.830, 46.235],
  ["M9", 132.030, 84.235], ["M9", 132.030, 90.235], ["M9", 132.030, 96.235],
  ["M9", 137.430, 84.235], ["M9", 137.430, 90.235], ["M9", 137.430, 96.235],
  ["M9", 142.830, 84.235], ["M9", 142.830, 90.235], ["M9", 142.830, 96.235],
  ["M9", 132.030, 134.235], ["M9", 132.030, 140.235], ["M9", 132.030, 146.235],
  ["M9", 137.430, 134.235], ["M9", 137.430, 140.235], ["M9", 137.430, 146.235],
  ["M9", 142.830, 134.235], ["M9", 142.830, 140.235], ["M9", 142.830, 146.235],
  ["M9", 132.030, 184.235], ["M9", 132.030, 190.235], ["M9", 132.030, 196.235],
  ["M9", 137.430, 184.235], ["M9", 137.430, 190.235], ["M9", 137.430, 196.235],
  ["M9", 142.830, 184.235], ["M9", 142.830, 190.235], ["M9", 142.830, 196.235],
  ["M9", 186.030, 34.235], ["M9", 186.030, 40.235], ["M9", 186.030, 46.235],
  ["M9", 191.430, 34.235], ["M9", 191.430, 40.235], ["M9", 191.430, 46.235],
  ["M9", 186.030, 84.235], ["M9", 186.030, 90.235], ["M9", 186.030, 96.235],
  ["M9", 191.430, 84.235], ["M9", 191.430, 90.235], ["M9", 191.430, 96.235],
  ["M9", 186.030, 134.235], ["M9", 186.030, 140.235], ["M9", 186.030, 146.235],
  ["M9", 191.430, 134.235], ["M9", 191.430, 140.235], ["M9", 191.430, 146.235],
  ["M9", 186.030, 184.235], ["M9", 186.030, 190.235], ["M9", 186.030, 196.235],
  ["M9", 191.430, 184.235], ["M9", 191.430, 190.235], ["M9", 191.430, 196.235],
  ["M9", 234.630, 34.235], ["M9", 234.630, 40.235], ["M9", 234.630, 46.235],
  ["M9", 240.030, 34.235], ["M9", 240.030, 40.235], ["M9", 240.030, 46.235],
  ["M9", 245.430, 34.235], ["M9", 245.430, 40.235], ["M9", 245.430, 46.235],
  ["M9", 234.630, 84.235], ["M9", 234.630, 90.235], ["M9", 234.630, 96.235],
  ["M9", 240.030, 84.235], ["M9", 240.030, 90.235], ["M9", 240.030, 96.235],
  ["M9", 245.430, 84.235], ["M9", 245.430, 90.235], ["M9", 245.430, 96.235],
  ["M9", 234.630, 134.235], ["M9", 234.630, 140.235], ["M9", 234.630, 146.235],
  ["M9", 240.030, 134.235], ["M9", 240.030, 140.235], ["M9", 240.030, 146.235],
  ["M9", 245.430, 134.235], ["M9", 245.430, 140.235], ["M9", 245.430, 146.235],
  ["M9", 234.630, 184.235], ["M9", 234.630, 190.235], ["M9", 234.630, 196.235],
  ["M9", 240.030, 184.235], ["M9", 240.030, 190.235], ["M9", 240.030, 196.235],
  ["M9", 245.430, 184.235], ["M9", 245.430, 190.235], ["M9", 245.430, 196.235],
  ["M9", 283.230, 34.235], ["M9", 283.230, 40.235], ["M9", 283.230, 46.235],
  ["M9", 288.630, 34.235], ["M9", 288.630, 40.235], ["M9", 288.630, 46.235],
  ["M9", 294.030, 34.235], ["M9", 294.030, 40.235], ["M9", 294.030, 46.235],
  ["M9", 283.230, 84.235], ["M9", 283.230, 90.235], ["M9", 283.230, 96.235],
  ["M9", 288.630, 84.235], ["M9", 288.630, 90.235], ["M9", 288.630, 96.235],
  ["M9", 294.030, 84.235], ["M9", 294.030, 90.235], ["M9", 294.030, 96.235],
  ["M9", 283.230, 134.235], ["M9", 283.230, 140.235], ["M9", 283.230, 146.235],
  ["M9", 288.630, 134.235], ["M9", 288.630, 140.235], ["M9", 288.630, 146.235],
  ["M9", 294.030, 134.235], ["M9", 294.030, 140.235], ["M9", 294.030, 146.235],
  ["M9", 283.230, 184.235], ["M9", 283.230, 190.235], ["M9", 283.230, 196.235],
  ["M9", 288.630, 184.235], ["M9", 288.630, 190.235], ["M9", 288.630, 196.235],
  ["M9", 294.030, 184.235], ["M9", 294.030, 190.235], ["M9", 294.030, 196.235]
]

[[goal]]
figure = "bench_random_payload_bytes_per_cycle"
min = 48.0

