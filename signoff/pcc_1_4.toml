include = ["signoff/pcc.toml", "signoff/feed/pcc_1_4_release.toml"]
name = "pcc"

# release 1.4: the balance rule patched onto release 1.2's copy of the locked design, resynthesized, and the
# functional ECO on release 1.3's layout, fed by the chip grid of M8 straps every 40 um
[vars]
design = "build/eco_1_4/design.json"
layout = "build/pcc_1_4"
