include = "signoff/chest.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/chest/base/1_2_yosys.v"
odb = "build/flow/results/asap7/chest/base/6_final.odb"
gds = "build/flow/results/asap7/chest/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

# PORT BUDGETS THE SPECIFICATION LEAVES TO THE BLOCK
# Scan ports in functional mode: chains 0 to 14 take the capture port's budget
# on clk_bb, and chain 15 the register port's on clk_cfg.
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Functional ports in scan shift take the scan ports' budget.
[[timing.port]]
name = ["cap_*", "fft_*", "thru_*", "cfg_*", "eq_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# REGISTER PORT BITS THAT NO REGISTER USES
[[allow]]
what = "constant_output"
names = ["cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "no register has these bits and the ID constant 0x4E43_0001 has them at 0, so they always read 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable register is 16 bits, and writes to unused bits are ignored"

# REGISTERS THAT SYNTHESIS RESHAPES
[[retimed]]
registers = ["u_front.g_pol*.u_corr.g_part*.u_delay*.g_short.g_group*.line*"]
reason = "each short delay line is an unpacked array, which Yosys takes as a memory and maps back to the same number of flops in another word shape (8 words of 3 bits become 2 of 12), so their names no longer match the RTL's"

[[retimed]]
registers = ["u_front.u_noise.last_step*"]
reason = "bit 4 of last_step is always loaded with 1 (16 + 2 FFT_SHIFT stays below 32) and has no reset, so Yosys keeps it as a constant and the RTL's flop has no partner"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_bb_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.start_req", "u_seq.start_ack", "u_seq.status", "u_bb_reset.rst_delay[1]"]
reason = "four-phase start request and acknowledge, the field state as a two-bit code in which every change outside a clk_bb reset flips one bit (idle 00, busy 01, done 11, decoded after the synchronizers), and the clk_bb reset state, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.held_noise_start", "u_cfg.held_loading", "u_cfg.held_fft_shift"]
to = ["u_seq.noise_start", "u_seq.loading", "u_seq.fft_shift"]
reason = "the held copy of the configuration loads only when a start write is accepted, before start_req rises, and has no reset, so it is stable from before the request until clk_bb has taken it, also when a clk_cfg reset withdraws the request in the synchronizer's last cycles; clk_bb loads its own copy only in the cycle that it takes the synchronized request"

# RELEASED VIEWS
[[rebuilt]]
committed = "views/chest.lef"
built = "build/views/chest.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"
