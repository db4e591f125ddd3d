include = ["signoff/pcc.limits.toml", "signoff/pcc_logic_1_6.toml"]
design = "$design"
patience = 3

[files]
synth = "$layout/synth.v"
def = "$layout/eco.def"
gds = "$layout/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_func.sdc"]

[[mode]]
name = "listen"
sdc = ["constraints/pcc_listen.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in and scan_en unread"
