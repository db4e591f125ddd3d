include = ["signoff/pcc.limits.toml", "signoff/pcc_logic.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pcc/synth.v"
def = "build/pcc/eco.def"
gds = "build/pcc/eco.gds"

# the chip grid's straps cross the block every 40 um and meet each M6 strap of both nets there
[power]
sources.VDD = [
  ["M6", 20, 4.137], ["M6", 60, 4.137], ["M6", 100, 4.137], ["M6", 140, 4.137], ["M6", 180, 4.137],
  ["M6", 20, 9.537], ["M6", 60, 9.537], ["M6", 100, 9.537], ["M6", 140, 9.537], ["M6", 180, 9.537],
  ["M6", 20, 14.937], ["M6", 60, 14.937], ["M6", 100, 14.937], ["M6", 140, 14.937], ["M6", 180, 14.937],
  ["M6", 20, 20.337], ["M6", 60, 20.337], ["M6", 100, 20.337], ["M6", 140, 20.337], ["M6", 180, 20.337],
  ["M6", 20, 25.737], ["M6", 60, 25.737], ["M6", 100, 25.737], ["M6", 140, 25.737], ["M6", 180, 25.737],
  ["M6", 20, 31.137], ["M6", 60, 31.137], ["M6", 100, 31.137], ["M6", 140, 31.137], ["M6", 180, 31.137],
  ["M6", 20, 36.537], ["M6", 60, 36.537], ["M6", 100, 36.537], ["M6", 140, 36.537], ["M6", 180, 36.537],
  ["M6", 20, 41.937], ["M6", 60, 41.937], ["M6", 100, 41.937], ["M6", 140, 41.937], ["M6", 180, 41.937],
  ["M6", 20, 47.337], ["M6", 60, 47.337], ["M6", 100, 47.337], ["M6", 140, 47.337], ["M6", 180, 47.337],
  ["M6", 20, 52.737], ["M6", 60, 52.737], ["M6", 100, 52.737], ["M6", 140, 52.737], ["M6", 180, 52.737],
  ["M6", 20, 58.137], ["M6", 60, 58.137], ["M6", 100, 58.137], ["M6", 140, 58.137], ["M6", 180, 58.137],
  ["M6", 20, 63.537], ["M6", 60, 63.537], ["M6", 100, 63.537], ["M6", 140, 63.537], ["M6", 180, 63.537],
  ["M6", 20, 68.937], ["M6", 60, 68.937], ["M6", 100, 68.937], ["M6", 140, 68.937], ["M6", 180, 68.937],
  ["M6", 20, 74.337], ["M6", 60, 74.337], ["M6", 100, 74.337], ["M6", 140, 74.337], ["M6", 180, 74.337],
  ["M6", 20, 79.737], ["M6", 60, 79.737], ["M6", 100, 79.737], ["M6", 140, 79.737], ["M6", 180, 79.737],
  ["M6", 20, 85.137], ["M6", 60, 85.137], ["M6", 100, 85.137], ["M6", 140, 85.137], ["M6", 180, 85.137],
  ["M6", 20, 90.537], ["M6", 60, 90.537], ["M6", 100, 90.537], ["M6", 140, 90.537], ["M6", 180, 90.537],
  ["M6", 20, 95.937], ["M6", 60, 95.937], ["M6", 100, 95.937], ["M6", 140, 95.937], ["M6", 180, 95.937],
  ["M6", 20, 101.337], ["M6", 60, 101.337], ["M6", 100, 101.337], ["M6", 140, 101.337], ["M6", 180, 101.337],
  ["M6", 20, 106.737], ["M6", 60, 106.737], ["M6", 100, 106.737], ["M6", 140, 106.737], ["M6", 180, 106.737],
  ["M6", 20, 112.137], ["M6", 60, 112.137], ["M6", 100, 112.137], ["M6", 140, 112.137], ["M6", 180, 112.137],
  ["M6", 20, 117.537], ["M6", 60, 117.537], ["M6", 100, 117.537], ["M6", 140, 117.537], ["M6", 180, 117.537],
  ["M6", 20, 122.937], ["M6", 60, 122.937], ["M6", 100, 122.937], ["M6", 140, 122.937], ["M6", 180, 122.937],
  ["M6", 20, 128.337], ["M6", 60, 128.337], ["M6", 100, 128.337], ["M6", 140, 128.337], ["M6", 180, 128.337],
  ["M6", 20, 133.737], ["M6", 60, 133.737], ["M6", 100, 133.737], ["M6", 140, 133.737], ["M6", 180, 133.737],
  ["M6", 20, 139.137], ["M6", 60, 139.137], ["M6", 100, 139.137], ["M6", 140, 139.137], ["M6", 180, 139.137],
  ["M6", 20, 144.537], ["M6", 60, 144.537], ["M6", 100, 144.537], ["M6", 140, 144.537], ["M6", 180, 144.537],
  ["M6", 20, 149.937], ["M6", 60, 149.937], ["M6", 100, 149.937], ["M6", 140, 149.937], ["M6", 180, 149.937],
]
sources.VSS = [
  ["M6", 20, 3.753], ["M6", 60, 3.753], ["M6", 100, 3.753], ["M6", 140, 3.753], ["M6", 180, 3.753],
  ["M6", 20, 9.153], ["M6", 60, 9.153], ["M6", 100, 9.153], ["M6", 140, 9.153], ["M6", 180, 9.153],
  ["M6", 20, 14.553], ["M6", 60, 14.553], ["M6", 100, 14.553], ["M6", 140, 14.553], ["M6", 180, 14.553],
  ["M6", 20, 19.953], ["M6", 60, 19.953], ["M6", 100, 19.953], ["M6", 140, 19.953], ["M6", 180, 19.953],
  ["M6", 20, 25.353], ["M6", 60, 25.353], ["M6", 100, 25.353], ["M6", 140, 25.353], ["M6", 180, 25.353],
  ["M6", 20, 30.753], ["M6", 60, 30.753], ["M6", 100, 30.753], ["M6", 140, 30.753], ["M6", 180, 30.753],
  ["M6", 20, 36.153], ["M6", 60, 36.153], ["M6", 100, 36.153], ["M6", 140, 36.153], ["M6", 180, 36.153],
  ["M6", 20, 41.553], ["M6", 60, 41.553], ["M6", 100, 41.553], ["M6", 140, 41.553], ["M6", 180, 41.553],
  ["M6", 20, 46.953], ["M6", 60, 46.953], ["M6", 100, 46.953], ["M6", 140, 46.953], ["M6", 180, 46.953],
  ["M6", 20, 52.353], ["M6", 60, 52.353], ["M6", 100, 52.353], ["M6", 140, 52.353], ["M6", 180, 52.353],
  ["M6", 20, 57.753], ["M6", 60, 57.753], ["M6", 100, 57.753], ["M6", 140, 57.753], ["M6", 180, 57.753],
  ["M6", 20, 63.153], ["M6", 60, 63.153], ["M6", 100, 63.153], ["M6", 140, 63.153], ["M6", 180, 63.153],
  ["M6", 20, 68.553], ["M6", 60, 68.553], ["M6", 100, 68.553], ["M6", 140, 68.553], ["M6", 180, 68.553],
  ["M6", 20, 73.953], ["M6", 60, 73.953], ["M6", 100, 73.953], ["M6", 140, 73.953], ["M6", 180, 73.953],
  ["M6", 20, 79.353], ["M6", 60, 79.353], ["M6", 100, 79.353], ["M6", 140, 79.353], ["M6", 180, 79.353],
  ["M6", 20, 84.753], ["M6", 60, 84.753], ["M6", 100, 84.753], ["M6", 140, 84.753], ["M6", 180, 84.753],
  ["M6", 20, 90.153], ["M6", 60, 90.153], ["M6", 100, 90.153], ["M6", 140, 90.153], ["M6", 180, 90.153],
  ["M6", 20, 95.553], ["M6", 60, 95.553], ["M6", 100, 95.553], ["M6", 140, 95.553], ["M6", 180, 95.553],
  ["M6", 20, 100.953], ["M6", 60, 100.953], ["M6", 100, 100.953], ["M6", 140, 100.953], ["M6", 180, 100.953],
  ["M6", 20, 106.353], ["M6", 60, 106.353], ["M6", 100, 106.353], ["M6", 140, 106.353], ["M6", 180, 106.353],
  ["M6", 20, 111.753], ["M6", 60, 111.753], ["M6", 100, 111.753], ["M6", 140, 111.753], ["M6", 180, 111.753],
  ["M6", 20, 117.153], ["M6", 60, 117.153], ["M6", 100, 117.153], ["M6", 140, 117.153], ["M6", 180, 117.153],
  ["M6", 20, 122.553], ["M6", 60, 122.553], ["M6", 100, 122.553], ["M6", 140, 122.553], ["M6", 180, 122.553],
  ["M6", 20, 127.953], ["M6", 60, 127.953], ["M6", 100, 127.953], ["M6", 140, 127.953], ["M6", 180, 127.953],
  ["M6", 20, 133.353], ["M6", 60, 133.353], ["M6", 100, 133.353], ["M6", 140, 133.353], ["M6", 180, 133.353],
  ["M6", 20, 138.753], ["M6", 60, 138.753], ["M6", 100, 138.753], ["M6", 140, 138.753], ["M6", 180, 138.753],
  ["M6", 20, 144.153], ["M6", 60, 144.153], ["M6", 100, 144.153], ["M6", 140, 144.153], ["M6", 180, 144.153],
  ["M6", 20, 149.553], ["M6", 60, 149.553], ["M6", 100, 149.553], ["M6", 140, 149.553], ["M6", 180, 149.553],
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
