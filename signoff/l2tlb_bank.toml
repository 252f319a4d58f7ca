include = "signoff/l2tlb_bank.limits.toml"
design = "designs/l2tlb_bank.json"

[files]
synth = "build/l2tlb_bank/1_synth.v"
odb = "build/l2tlb_bank/8_final.odb"
gds = "build/l2tlb_bank/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2tlb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2tlb_bank.shift.sdc"]

# feedthrough: the walker packet arrives by 550 ps, like the issue bus, and
# has 150 ps from the outer edge to the interface edge
[[timing.port]]
name = "feed_in*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "feed_out*"
modes = ["func"]
output_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# issue bus from the top's issue register
[[timing.port]]
name = "issue*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# result bus to the top's merge
[[timing.port]]
name = "result*"
modes = ["func"]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clock, reset and scan, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
# a run-time copy of the typical view without internal power: sign-off adds 1.5 mW for each SRAM
lib = { slow = "build/libs/fakeram_256x128.lib", typical = "build/libs/fakeram_256x128.lib", fast = "build/libs/fakeram_256x128.lib" }

# the bench runs the whole top around the bank, with the top's SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]
# a run-time copy of the typical view without internal power: sign-off adds 1.5 mW for each SRAM
lib = { slow = "build/libs/fakeram7_64x256.lib", typical = "build/libs/fakeram7_64x256.lib", fast = "build/libs/fakeram7_64x256.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
