include = ["signoff/pcc.limits.toml", "signoff/pcc_logic.toml"]
design = "$design"
patience = 3

[files]
synth = "$layout/synth.v"
def = "$layout/eco.def"
gds = "$layout/eco.gds"

# the chip grid: M8 straps of each net every 20 um, meeting the block's five M7 straps of that net; with M8 every
# 40 um the drop is over the limit
[power]
sources.VDD = [
  ["M7", 20.24, 10], ["M7", 60.24, 10], ["M7", 100.24, 10], ["M7", 140.24, 10], ["M7", 180.24, 10],
  ["M7", 20.24, 30], ["M7", 60.24, 30], ["M7", 100.24, 30], ["M7", 140.24, 30], ["M7", 180.24, 30],
  ["M7", 20.24, 50], ["M7", 60.24, 50], ["M7", 100.24, 50], ["M7", 140.24, 50], ["M7", 180.24, 50],
  ["M7", 20.24, 70], ["M7", 60.24, 70], ["M7", 100.24, 70], ["M7", 140.24, 70], ["M7", 180.24, 70],
  ["M7", 20.24, 90], ["M7", 60.24, 90], ["M7", 100.24, 90], ["M7", 140.24, 90], ["M7", 180.24, 90],
  ["M7", 20.24, 110], ["M7", 60.24, 110], ["M7", 100.24, 110], ["M7", 140.24, 110], ["M7", 180.24, 110],
  ["M7", 20.24, 130], ["M7", 60.24, 130], ["M7", 100.24, 130], ["M7", 140.24, 130], ["M7", 180.24, 130],
  ["M7", 20.24, 150], ["M7", 60.24, 150], ["M7", 100.24, 150], ["M7", 140.24, 150], ["M7", 180.24, 150],
]
sources.VSS = [
  ["M7", 19.856, 10], ["M7", 59.856, 10], ["M7", 99.856, 10], ["M7", 139.856, 10], ["M7", 179.856, 10],
  ["M7", 19.856, 30], ["M7", 59.856, 30], ["M7", 99.856, 30], ["M7", 139.856, 30], ["M7", 179.856, 30],
  ["M7", 19.856, 50], ["M7", 59.856, 50], ["M7", 99.856, 50], ["M7", 139.856, 50], ["M7", 179.856, 50],
  ["M7", 19.856, 70], ["M7", 59.856, 70], ["M7", 99.856, 70], ["M7", 139.856, 70], ["M7", 179.856, 70],
  ["M7", 19.856, 90], ["M7", 59.856, 90], ["M7", 99.856, 90], ["M7", 139.856, 90], ["M7", 179.856, 90],
  ["M7", 19.856, 110], ["M7", 59.856, 110], ["M7", 99.856, 110], ["M7", 139.856, 110], ["M7", 179.856, 110],
  ["M7", 19.856, 130], ["M7", 59.856, 130], ["M7", 99.856, 130], ["M7", 139.856, 130], ["M7", 179.856, 130],
  ["M7", 19.856, 150], ["M7", 59.856, 150], ["M7", 99.856, 150], ["M7", 139.856, 150], ["M7", 179.856, 150],
]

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
