include = ["signoff/l2tlb.limits.toml", "signoff/l2tlb.power.toml"]
design = "design.json"
# the top holds about 97,000 cells and four hardened banks: each tool gets three times its time-out
patience = 3

[vars]
bank = "build/l2tlb_bank"

[files]
synth = "build/l2tlb/1_synth.v"
odb = "build/l2tlb/8_final.odb"
gds = "build/l2tlb/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2tlb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2tlb.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]
# a run-time copy of the typical view without internal power: sign-off adds 1.5 mW for each SRAM
lib = { slow = "build/libs/fakeram7_64x256.lib", typical = "build/libs/fakeram7_64x256.lib", fast = "build/libs/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
# a run-time copy of the typical view without internal power: sign-off adds 1.5 mW for each SRAM
lib = { slow = "build/libs/fakeram_256x128.lib", typical = "build/libs/fakeram_256x128.lib", fast = "build/libs/fakeram_256x128.lib" }

[[macro]]
name = "l2tlb_bank"
lef = "$bank/l2tlb_bank.lef"
gds = "$bank/8_final.gds"
lib = { slow = "$bank/l2tlb_bank_SS.lib", typical = "$bank/l2tlb_bank_TT.lib", fast = "$bank/l2tlb_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "constant_output"
names = ["core*_rsp_data[60]", "core*_rsp_data[61]", "core*_rsp_data[62]", "core*_rsp_data[63]",
  "walker_req_data[78]", "walker_req_data[79]"]
reason = "reserved fields, driven zero: bits 63:60 of a core response and bits 79:78 of a walker request (Interface, response and walker request formats)"

[[coverage.exclude]]
module = "l2tlb_walker"
text = ["if (!fill_done) begin"]
reason = "fill_done is the miss queue's fill check register, loaded from fill_valid at the edge that moves FILL_CHECK to FILL_RESULT, so FILL_RESULT always starts with fill_done high and leaves in that cycle"

[[coverage.exclude]]
module = "l2tlb_walker"
text = ["if (all_lanes_free) begin", "else if (state != SWEEP)"]
reason = "outside reset a lane is not ready only in the two cycles after a fill, and a sweep starts only after HOLD has seen every lane idle for four cycles with no fill in between, so every lane is ready throughout SWEEP"

[[coverage.exclude]]
module = "l2tlb_missq"
text = ["(fill_size == 2'd3)"]
reason = "the walker interface already maps packet size 3 to 4 KiB, so fill_size never reaches the miss queue as 3"
