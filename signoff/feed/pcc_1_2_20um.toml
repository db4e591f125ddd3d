# the chip grid of releases 1.1 and 1.2, typed in: M8 straps of each net every 20 um, at y = 10, 30, ..., 150 um,
# meeting the block's five M7 straps of that net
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
