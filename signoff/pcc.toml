include = ["signoff/pcc.limits.toml", "signoff/pcc_logic.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pcc/synth.v"
def = "build/pcc/eco.def"
gds = "build/pcc/eco.gds"

# the chip grid holds the block's M7 straps, every 40 um, at each crossing with an M6 strap of their net
[power]
sources.VDD = [
  ["M7", 20.24, 4.137], ["M7", 60.24, 4.137], ["M7", 100.24, 4.137], ["M7", 140.24, 4.137], ["M7", 180.24, 4.137],
  ["M7", 20.24, 9.537], ["M7", 60.24, 9.537], ["M7", 100.24, 9.537], ["M7", 140.24, 9.537], ["M7", 180.24, 9.537],
  ["M7", 20.24, 14.937], ["M7", 60.24, 14.937], ["M7", 100.24, 14.937], ["M7", 140.24, 14.937], ["M7", 180.24, 14.937],
  ["M7", 20.24, 20.337], ["M7", 60.24, 20.337], ["M7", 100.24, 20.337], ["M7", 140.24, 20.337], ["M7", 180.24, 20.337],
  ["M7", 20.24, 25.737], ["M7", 60.24, 25.737], ["M7", 100.24, 25.737], ["M7", 140.24, 25.737], ["M7", 180.24, 25.737],
  ["M7", 20.24, 31.137], ["M7", 60.24, 31.137], ["M7", 100.24, 31.137], ["M7", 140.24, 31.137], ["M7", 180.24, 31.137],
  ["M7", 20.24, 36.537], ["M7", 60.24, 36.537], ["M7", 100.24, 36.537], ["M7", 140.24, 36.537], ["M7", 180.24, 36.537],
  ["M7", 20.24, 41.937], ["M7", 60.24, 41.937], ["M7", 100.24, 41.937], ["M7", 140.24, 41.937], ["M7", 180.24, 41.937],
  ["M7", 20.24, 47.337], ["M7", 60.24, 47.337], ["M7", 100.24, 47.337], ["M7", 140.24, 47.337], ["M7", 180.24, 47.337],
  ["M7", 20.24, 52.737], ["M7", 60.24, 52.737], ["M7", 100.24, 52.737], ["M7", 140.24, 52.737], ["M7", 180.24, 52.737],
  ["M7", 20.24, 58.137], ["M7", 60.24, 58.137], ["M7", 100.24, 58.137], ["M7", 140.24, 58.137], ["M7", 180.24, 58.137],
  ["M7", 20.24, 63.537], ["M7", 60.24, 63.537], ["M7", 100.24, 63.537], ["M7", 140.24, 63.537], ["M7", 180.24, 63.537],
  ["M7", 20.24, 68.937], ["M7", 60.24, 68.937], ["M7", 100.24, 68.937], ["M7", 140.24, 68.937], ["M7", 180.24, 68.937],
  ["M7", 20.24, 74.337], ["M7", 60.24, 74.337], ["M7", 100.24, 74.337], ["M7", 140.24, 74.337], ["M7", 180.24, 74.337],
  ["M7", 20.24, 79.737], ["M7", 60.24, 79.737], ["M7", 100.24, 79.737], ["M7", 140.24, 79.737], ["M7", 180.24, 79.737],
  ["M7", 20.24, 85.137], ["M7", 60.24, 85.137], ["M7", 100.24, 85.137], ["M7", 140.24, 85.137], ["M7", 180.24, 85.137],
  ["M7", 20.24, 90.537], ["M7", 60.24, 90.537], ["M7", 100.24, 90.537], ["M7", 140.24, 90.537], ["M7", 180.24, 90.537],
  ["M7", 20.24, 95.937], ["M7", 60.24, 95.937], ["M7", 100.24, 95.937], ["M7", 140.24, 95.937], ["M7", 180.24, 95.937],
  ["M7", 20.24, 101.337], ["M7", 60.24, 101.337], ["M7", 100.24, 101.337], ["M7", 140.24, 101.337], ["M7", 180.24, 101.337],
  ["M7", 20.24, 106.737], ["M7", 60.24, 106.737], ["M7", 100.24, 106.737], ["M7", 140.24, 106.737], ["M7", 180.24, 106.737],
  ["M7", 20.24, 112.137], ["M7", 60.24, 112.137], ["M7", 100.24, 112.137], ["M7", 140.24, 112.137], ["M7", 180.24, 112.137],
  ["M7", 20.24, 117.537], ["M7", 60.24, 117.537], ["M7", 100.24, 117.537], ["M7", 140.24, 117.537], ["M7", 180.24, 117.537],
  ["M7", 20.24, 122.937], ["M7", 60.24, 122.937], ["M7", 100.24, 122.937], ["M7", 140.24, 122.937], ["M7", 180.24, 122.937],
  ["M7", 20.24, 128.337], ["M7", 60.24, 128.337], ["M7", 100.24, 128.337], ["M7", 140.24, 128.337], ["M7", 180.24, 128.337],
  ["M7", 20.24, 133.737], ["M7", 60.24, 133.737], ["M7", 100.24, 133.737], ["M7", 140.24, 133.737], ["M7", 180.24, 133.737],
  ["M7", 20.24, 139.137], ["M7", 60.24, 139.137], ["M7", 100.24, 139.137], ["M7", 140.24, 139.137], ["M7", 180.24, 139.137],
  ["M7", 20.24, 144.537], ["M7", 60.24, 144.537], ["M7", 100.24, 144.537], ["M7", 140.24, 144.537], ["M7", 180.24, 144.537],
  ["M7", 20.24, 149.937], ["M7", 60.24, 149.937], ["M7", 100.24, 149.937], ["M7", 140.24, 149.937], ["M7", 180.24, 149.937],
]
sources.VSS = [
  ["M7", 19.856, 3.753], ["M7", 59.856, 3.753], ["M7", 99.856, 3.753], ["M7", 139.856, 3.753], ["M7", 179.856, 3.753],
  ["M7", 19.856, 9.153], ["M7", 59.856, 9.153], ["M7", 99.856, 9.153], ["M7", 139.856, 9.153], ["M7", 179.856, 9.153],
  ["M7", 19.856, 14.553], ["M7", 59.856, 14.553], ["M7", 99.856, 14.553], ["M7", 139.856, 14.553], ["M7", 179.856, 14.553],
  ["M7", 19.856, 19.953], ["M7", 59.856, 19.953], ["M7", 99.856, 19.953], ["M7", 139.856, 19.953], ["M7", 179.856, 19.953],
  ["M7", 19.856, 25.353], ["M7", 59.856, 25.353], ["M7", 99.856, 25.353], ["M7", 139.856, 25.353], ["M7", 179.856, 25.353],
  ["M7", 19.856, 30.753], ["M7", 59.856, 30.753], ["M7", 99.856, 30.753], ["M7", 139.856, 30.753], ["M7", 179.856, 30.753],
  ["M7", 19.856, 36.153], ["M7", 59.856, 36.153], ["M7", 99.856, 36.153], ["M7", 139.856, 36.153], ["M7", 179.856, 36.153],
  ["M7", 19.856, 41.553], ["M7", 59.856, 41.553], ["M7", 99.856, 41.553], ["M7", 139.856, 41.553], ["M7", 179.856, 41.553],
  ["M7", 19.856, 46.953], ["M7", 59.856, 46.953], ["M7", 99.856, 46.953], ["M7", 139.856, 46.953], ["M7", 179.856, 46.953],
  ["M7", 19.856, 52.353], ["M7", 59.856, 52.353], ["M7", 99.856, 52.353], ["M7", 139.856, 52.353], ["M7", 179.856, 52.353],
  ["M7", 19.856, 57.753], ["M7", 59.856, 57.753], ["M7", 99.856, 57.753], ["M7", 139.856, 57.753], ["M7", 179.856, 57.753],
  ["M7", 19.856, 63.153], ["M7", 59.856, 63.153], ["M7", 99.856, 63.153], ["M7", 139.856, 63.153], ["M7", 179.856, 63.153],
  ["M7", 19.856, 68.553], ["M7", 59.856, 68.553], ["M7", 99.856, 68.553], ["M7", 139.856, 68.553], ["M7", 179.856, 68.553],
  ["M7", 19.856, 73.953], ["M7", 59.856, 73.953], ["M7", 99.856, 73.953], ["M7", 139.856, 73.953], ["M7", 179.856, 73.953],
  ["M7", 19.856, 79.353], ["M7", 59.856, 79.353], ["M7", 99.856, 79.353], ["M7", 139.856, 79.353], ["M7", 179.856, 79.353],
  ["M7", 19.856, 84.753], ["M7", 59.856, 84.753], ["M7", 99.856, 84.753], ["M7", 139.856, 84.753], ["M7", 179.856, 84.753],
  ["M7", 19.856, 90.153], ["M7", 59.856, 90.153], ["M7", 99.856, 90.153], ["M7", 139.856, 90.153], ["M7", 179.856, 90.153],
  ["M7", 19.856, 95.553], ["M7", 59.856, 95.553], ["M7", 99.856, 95.553], ["M7", 139.856, 95.553], ["M7", 179.856, 95.553],
  ["M7", 19.856, 100.953], ["M7", 59.856, 100.953], ["M7", 99.856, 100.953], ["M7", 139.856, 100.953], ["M7", 179.856, 100.953],
  ["M7", 19.856, 106.353], ["M7", 59.856, 106.353], ["M7", 99.856, 106.353], ["M7", 139.856, 106.353], ["M7", 179.856, 106.353],
  ["M7", 19.856, 111.753], ["M7", 59.856, 111.753], ["M7", 99.856, 111.753], ["M7", 139.856, 111.753], ["M7", 179.856, 111.753],
  ["M7", 19.856, 117.153], ["M7", 59.856, 117.153], ["M7", 99.856, 117.153], ["M7", 139.856, 117.153], ["M7", 179.856, 117.153],
  ["M7", 19.856, 122.553], ["M7", 59.856, 122.553], ["M7", 99.856, 122.553], ["M7", 139.856, 122.553], ["M7", 179.856, 122.553],
  ["M7", 19.856, 127.953], ["M7", 59.856, 127.953], ["M7", 99.856, 127.953], ["M7", 139.856, 127.953], ["M7", 179.856, 127.953],
  ["M7", 19.856, 133.353], ["M7", 59.856, 133.353], ["M7", 99.856, 133.353], ["M7", 139.856, 133.353], ["M7", 179.856, 133.353],
  ["M7", 19.856, 138.753], ["M7", 59.856, 138.753], ["M7", 99.856, 138.753], ["M7", 139.856, 138.753], ["M7", 179.856, 138.753],
  ["M7", 19.856, 144.153], ["M7", 59.856, 144.153], ["M7", 99.856, 144.153], ["M7", 139.856, 144.153], ["M7", 179.856, 144.153],
  ["M7", 19.856, 149.553], ["M7", 59.856, 149.553], ["M7", 99.856, 149.553], ["M7", 139.856, 149.553], ["M7", 179.856, 149.553],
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
