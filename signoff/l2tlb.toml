include = ["signoff/l2tlb.limits.toml", "signoff/l2tlb.power.toml"]
design = "design.json"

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
