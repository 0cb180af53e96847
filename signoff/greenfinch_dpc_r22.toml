# Sign-off of release 2.2: release 2.0's top with the spine's freshness test
# and AHB reset mended, laid out again from the patched sources with release
# 2.1's partition
include = "signoff/greenfinch_dpc.limits.toml"
design = "build/mend_2_2/greenfinch_dpc_r22.json"
patience = 4

[files]
synth = "build/flow/greenfinch_dpc_r22/synth/greenfinch_dpc.v"
def = "build/flow/greenfinch_dpc_r22/final/greenfinch_dpc.def"
gds = "build/flow/greenfinch_dpc_r22/final/greenfinch_dpc.gds"

# The derivative's outline target
[[goal]]
figure = "die_area_um2"
max = 100000.0

[[macro]]
name = "corrector"
lef = "build/flow/corrector_metal/views/corrector.lef"
gds = "build/flow/corrector_metal/final/corrector.gds"
lib = { slow = "build/flow/corrector_metal/views/corrector_ss.lib", typical = "build/flow/corrector_metal/views/corrector_tt.lib", fast = "build/flow/corrector_metal/views/corrector_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# The layout's copy of the kit LEF, with the supply bars pulled back from
# the pin edge so that vias onto the pins clear them
[[macro]]
name = "fakeregfile_128x64"
lef = "build/flow/macros/fakeregfile_128x64.lef"
model = ["sim/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/greenfinch_dpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greenfinch_dpc.shift.sdc"]

# The balanced stitch puts spine flops ahead of each partition's scan
# inputs, which the RTL ties to the scan_in ports. Those pins only feed the
# partition's scan flops while scan_en is high, as the partition's own
# sign-off proves, so functional mode holds them.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_corr*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the partitions' scan inputs rewired to spine segments of the chains"


# Bumps of each rail stand 50 um apart in both directions, VSS offset from
# VDD by half a pitch. Each bump is fed as four points along every M9 strap
# of its own rail under its 16 um pad, since one point a bump reads about
# twice the drop on this thin M9. scripts/bump_sources.py writes the lists
# from the routed DEF.
[power]
sources.VDD = [
  ["M9", 21.08, 19.00], ["M9", 21.08, 23.00], ["M9", 21.08, 27.00], ["M9", 21.08, 31.00],
  ["M9", 28.28, 19.00], ["M9", 28.28, 23.00], ["M9", 28.28, 27.00], ["M9", 28.28, 31.00],
  ["M9", 21.08, 69.00], ["M9", 21.08, 73.00], ["M9", 21.08, 77.00], ["M9", 21.08, 81.00],
  ["M9", 28.28, 69.00], ["M9", 28.28, 73.00], ["M9", 28.28, 77.00], ["M9", 28.28, 81.00],
  ["M9", 21.08, 119.00], ["M9", 21.08, 123.00], ["M9", 21.08, 127.00], ["M9", 21.08, 131.00],
  ["M9", 28.28, 119.00], ["M9", 28.28, 123.00], ["M9", 28.28, 127.00], ["M9", 28.28, 131.00],
  ["M9", 21.08, 169.00], ["M9", 21.08, 173.00], ["M9", 21.08, 177.00], ["M9", 21.08, 181.00],
  ["M9", 28.28, 169.00], ["M9", 28.28, 173.00], ["M9", 28.28, 177.00], ["M9", 28.28, 181.00],
  ["M9", 21.08, 219.00], ["M9", 21.08, 223.00], ["M9", 21.08, 227.00], ["M9", 21.08, 231.00],
  ["M9", 28.28, 219.00], ["M9", 28.28, 223.00], ["M9", 28.28, 227.00], ["M9", 28.28, 231.00],
  ["M9", 21.08, 269.00], ["M9", 21.08, 273.00], ["M9", 21.08, 277.00], ["M9", 21.08, 281.00],
  ["M9", 28.28, 269.00], ["M9", 28.28, 273.00], ["M9", 28.28, 277.00], ["M9", 28.28, 281.00],
  ["M9", 21.08, 319.00], ["M9", 21.08, 323.00], ["M9", 21.08, 327.00], ["M9", 21.08, 331.00],
  ["M9", 28.28, 319.00], ["M9", 28.28, 323.00], ["M9", 28.28, 327.00], ["M9", 28.28, 331.00],
  ["M9", 71.48, 19.00], ["M9", 71.48, 23.00], ["M9", 71.48, 27.00], ["M9", 71.48, 31.00],
  ["M9", 78.68, 19.00], ["M9", 78.68, 23.00], ["M9", 78.68, 27.00], ["M9", 78.68, 31.00],
  ["M9", 71.48, 69.00], ["M9", 71.48, 73.00], ["M9", 71.48, 77.00], ["M9", 71.48, 81.00],
  ["M9", 78.68, 69.00], ["M9", 78.68, 73.00], ["M9", 78.68, 77.00], ["M9", 78.68, 81.00],
  ["M9", 71.48, 119.00], ["M9", 71.48, 123.00], ["M9", 71.48, 127.00], ["M9", 71.48, 131.00],
  ["M9", 78.68, 119.00], ["M9", 78.68, 123.00], ["M9", 78.68, 127.00], ["M9", 78.68, 131.00],
  ["M9", 71.48, 169.00], ["M9", 71.48, 173.00], ["M9", 71.48, 177.00], ["M9", 71.48, 181.00],
  ["M9", 78.68, 169.00], ["M9", 78.68, 173.00], ["M9", 78.68, 177.00], ["M9", 78.68, 181.00],
  ["M9", 71.48, 219.00], ["M9", 71.48, 223.00], ["M9", 71.48, 227.00], ["M9", 71.48, 231.00],
  ["M9", 78.68, 219.00], ["M9", 78.68, 223.00], ["M9", 78.68, 227.00], ["M9", 78.68, 231.00],
  ["M9", 71.48, 269.00], ["M9", 71.48, 273.00], ["M9", 71.48, 277.00], ["M9", 71.48, 281.00],
  ["M9", 78.68, 269.00], ["M9", 78.68, 273.00], ["M9", 78.68, 277.00], ["M9", 78.68, 281.00],
  ["M9", 71.48, 319.00], ["M9", 71.48, 323.00], ["M9", 71.48, 327.00], ["M9", 71.48, 331.00],
  ["M9", 78.68, 319.00], ["M9", 78.68, 323.00], ["M9", 78.68, 327.00], ["M9", 78.68, 331.00],
  ["M9", 121.88, 19.00], ["M9", 121.88, 23.00], ["M9", 121.88, 27.00], ["M9", 121.88, 31.00],
  ["M9", 129.08, 19.00], ["M9", 129.08, 23.00], ["M9", 129.08, 27.00], ["M9", 129.08, 31.00],
  ["M9", 121.88, 69.00], ["M9", 121.88, 73.00], ["M9", 121.88, 77.00], ["M9", 121.88, 81.00],
  ["M9", 129.08, 69.00], ["M9", 129.08, 73.00], ["M9", 129.08, 77.00], ["M9", 129.08, 81.00],
  ["M9", 121.88, 119.00], ["M9", 121.88, 123.00], ["M9", 121.88, 127.00], ["M9", 121.88, 131.00],
  ["M9", 129.08, 119.00], ["M9", 129.08, 123.00], ["M9", 129.08, 127.00], ["M9", 129.08, 131.00],
  ["M9", 121.88, 169.00], ["M9", 121.88, 173.00], ["M9", 121.88, 177.00], ["M9", 121.88, 181.00],
  ["M9", 129.08, 169.00], ["M9", 129.08, 173.00], ["M9", 129.08, 177.00], ["M9", 129.08, 181.00],
  ["M9", 121.88, 219.00], ["M9", 121.88, 223.00], ["M9", 121.88, 227.00], ["M9", 121.88, 231.00],
  ["M9", 129.08, 219.00], ["M9", 129.08, 223.00], ["M9", 129.08, 227.00], ["M9", 129.08, 231.00],
  ["M9", 121.88, 269.00], ["M9", 121.88, 273.00], ["M9", 121.88, 277.00], ["M9", 121.88, 281.00],
  ["M9", 129.08, 269.00], ["M9", 129.08, 273.00], ["M9", 129.08, 277.00], ["M9", 129.08, 281.00],
  ["M9", 121.88, 319.00], ["M9", 121.88, 323.00], ["M9", 121.88, 327.00], ["M9", 121.88, 331.00],
  ["M9", 129.08, 319.00], ["M9", 129.08, 323.00], ["M9", 129.08, 327.00], ["M9", 129.08, 331.00],
  ["M9", 172.28, 19.00], ["M9", 172.28, 23.00], ["M9", 172.28, 27.00], ["M9", 172.28, 31.00],
  ["M9", 179.48, 19.00], ["M9", 179.48, 23.00], ["M9", 179.48, 27.00], ["M9", 179.48, 31.00],
  ["M9", 172.28, 69.00], ["M9", 172.28, 73.00], ["M9", 172.28, 77.00], ["M9", 172.28, 81.00],
  ["M9", 179.48, 69.00], ["M9", 179.48, 73.00], ["M9", 179.48, 77.00], ["M9", 179.48, 81.00],
  ["M9", 172.28, 119.00], ["M9", 172.28, 123.00], ["M9", 172.28, 127.00], ["M9", 172.28, 131.00],
  ["M9", 179.48, 119.00], ["M9", 179.48, 123.00], ["M9", 179.48, 127.00], ["M9", 179.48, 131.00],
  ["M9", 172.28, 169.00], ["M9", 172.28, 173.00], ["M9", 172.28, 177.00], ["M9", 172.28, 181.00],
  ["M9", 179.48, 169.00], ["M9", 179.48, 173.00], ["M9", 179.48, 177.00], ["M9", 179.48, 181.00],
  ["M9", 172.28, 219.00], ["M9", 172.28, 223.00], ["M9", 172.28, 227.00], ["M9", 172.28, 231.00],
  ["M9", 179.48, 219.00], ["M9", 179.48, 223.00], ["M9", 179.48, 227.00], ["M9", 179.48, 231.00],
  ["M9", 172.28, 269.00], ["M9", 172.28, 273.00], ["M9", 172.28, 277.00], ["M9", 172.28, 281.00],
  ["M9", 179.48, 269.00], ["M9", 179.48, 273.00], ["M9", 179.48, 277.00], ["M9", 179.48, 281.00],
  ["M9", 172.28, 319.00], ["M9", 172.28, 323.00], ["M9", 172.28, 327.00], ["M9", 172.28, 331.00],
  ["M9", 179.48, 319.00], ["M9", 179.48, 323.00], ["M9", 179.48, 327.00], ["M9", 179.48, 331.00],
  ["M9", 222.68, 19.00], ["M9", 222.68, 23.00], ["M9", 222.68, 27.00], ["M9", 222.68, 31.00],
  ["M9", 229.88, 19.00], ["M9", 229.88, 23.00], ["M9", 229.88, 27.00], ["M9", 229.88, 31.00],
  ["M9", 222.68, 69.00], ["M9", 222.68, 73.00], ["M9", 222.68, 77.00], ["M9", 222.68, 81.00],
  ["M9", 229.88, 69.00], ["M9", 229.88, 73.00], ["M9", 229.88, 77.00], ["M9", 229.88, 81.00],
  ["M9", 222.68, 119.00], ["M9", 222.68, 123.00], ["M9", 222.68, 127.00], ["M9", 222.68, 131.00],
  ["M9", 229.88, 119.00], ["M9", 229.88, 123.00], ["M9", 229.88, 127.00], ["M9", 229.88, 131.00],
  ["M9", 222.68, 169.00], ["M9", 222.68, 173.00], ["M9", 222.68, 177.00], ["M9", 222.68, 181.00],
  ["M9", 229.88, 169.00], ["M9", 229.88, 173.00], ["M9", 229.88, 177.00], ["M9", 229.88, 181.00],
  ["M9", 222.68, 219.00], ["M9", 222.68, 223.00], ["M9", 222.68, 227.00], ["M9", 222.68, 231.00],
  ["M9", 229.88, 219.00], ["M9", 229.88, 223.00], ["M9", 229.88, 227.00], ["M9", 229.88, 231.00],
  ["M9", 222.68, 269.00], ["M9", 222.68, 273.00], ["M9", 222.68, 277.00], ["M9", 222.68, 281.00],
  ["M9", 229.88, 269.00], ["M9", 229.88, 273.00], ["M9", 229.88, 277.00], ["M9", 229.88, 281.00],
  ["M9", 222.68, 319.00], ["M9", 222.68, 323.00], ["M9", 222.68, 327.00], ["M9", 222.68, 331.00],
  ["M9", 229.88, 319.00], ["M9", 229.88, 323.00], ["M9", 229.88, 327.00], ["M9", 229.88, 331.00],
]
sources.VSS = [
  ["M9", 46.28, 44.00], ["M9", 46.28, 48.00], ["M9", 46.28, 52.00], ["M9", 46.28, 56.00],
  ["M9", 53.48, 44.00], ["M9", 53.48, 48.00], ["M9", 53.48, 52.00], ["M9", 53.48, 56.00],
  ["M9", 46.28, 94.00], ["M9", 46.28, 98.00], ["M9", 46.28, 102.00], ["M9", 46.28, 106.00],
  ["M9", 53.48, 94.00], ["M9", 53.48, 98.00], ["M9", 53.48, 102.00], ["M9", 53.48, 106.00],
  ["M9", 46.28, 144.00], ["M9", 46.28, 148.00], ["M9", 46.28, 152.00], ["M9", 46.28, 156.00],
  ["M9", 53.48, 144.00], ["M9", 53.48, 148.00], ["M9", 53.48, 152.00], ["M9", 53.48, 156.00],
  ["M9", 46.28, 194.00], ["M9", 46.28, 198.00], ["M9", 46.28, 202.00], ["M9", 46.28, 206.00],
  ["M9", 53.48, 194.00], ["M9", 53.48, 198.00], ["M9", 53.48, 202.00], ["M9", 53.48, 206.00],
  ["M9", 46.28, 244.00], ["M9", 46.28, 248.00], ["M9", 46.28, 252.00], ["M9", 46.28, 256.00],
  ["M9", 53.48, 244.00], ["M9", 53.48, 248.00], ["M9", 53.48, 252.00], ["M9", 53.48, 256.00],
  ["M9", 46.28, 294.00], ["M9", 46.28, 298.00], ["M9", 46.28, 302.00], ["M9", 46.28, 306.00],
  ["M9", 53.48, 294.00], ["M9", 53.48, 298.00], ["M9", 53.48, 302.00], ["M9", 53.48, 306.00],
  ["M9", 96.68, 44.00], ["M9", 96.68, 48.00], ["M9", 96.68, 52.00], ["M9", 96.68, 56.00],
  ["M9", 103.88, 44.00], ["M9", 103.88, 48.00], ["M9", 103.88, 52.00], ["M9", 103.88, 56.00],
  ["M9", 96.68, 94.00], ["M9", 96.68, 98.00], ["M9", 96.68, 102.00], ["M9", 96.68, 106.00],
  ["M9", 103.88, 94.00], ["M9", 103.88, 98.00], ["M9", 103.88, 102.00], ["M9", 103.88, 106.00],
  ["M9", 96.68, 144.00], ["M9", 96.68, 148.00], ["M9", 96.68, 152.00], ["M9", 96.68, 156.00],
  ["M9", 103.88, 144.00], ["M9", 103.88, 148.00], ["M9", 103.88, 152.00], ["M9", 103.88, 156.00],
  ["M9", 96.68, 194.00], ["M9", 96.68, 198.00], ["M9", 96.68, 202.00], ["M9", 96.68, 206.00],
  ["M9", 103.88, 194.00], ["M9", 103.88, 198.00], ["M9", 103.88, 202.00], ["M9", 103.88, 206.00],
  ["M9", 96.68, 244.00], ["M9", 96.68, 248.00], ["M9", 96.68, 252.00], ["M9", 96.68, 256.00],
  ["M9", 103.88, 244.00], ["M9", 103.88, 248.00], ["M9", 103.88, 252.00], ["M9", 103.88, 256.00],
  ["M9", 96.68, 294.00], ["M9", 96.68, 298.00], ["M9", 96.68, 302.00], ["M9", 96.68, 306.00],
  ["M9", 103.88, 294.00], ["M9", 103.88, 298.00], ["M9", 103.88, 302.00], ["M9", 103.88, 306.00],
  ["M9", 147.08, 44.00], ["M9", 147.08, 48.00], ["M9", 147.08, 52.00], ["M9", 147.08, 56.00],
  ["M9", 154.28, 44.00], ["M9", 154.28, 48.00], ["M9", 154.28, 52.00], ["M9", 154.28, 56.00],
  ["M9", 147.08, 94.00], ["M9", 147.08, 98.00], ["M9", 147.08, 102.00], ["M9", 147.08, 106.00],
  ["M9", 154.28, 94.00], ["M9", 154.28, 98.00], ["M9", 154.28, 102.00], ["M9", 154.28, 106.00],
  ["M9", 147.08, 144.00], ["M9", 147.08, 148.00], ["M9", 147.08, 152.00], ["M9", 147.08, 156.00],
  ["M9", 154.28, 144.00], ["M9", 154.28, 148.00], ["M9", 154.28, 152.00], ["M9", 154.28, 156.00],
  ["M9", 147.08, 194.00], ["M9", 147.08, 198.00], ["M9", 147.08, 202.00], ["M9", 147.08, 206.00],
  ["M9", 154.28, 194.00], ["M9", 154.28, 198.00], ["M9", 154.28, 202.00], ["M9", 154.28, 206.00],
  ["M9", 147.08, 244.00], ["M9", 147.08, 248.00], ["M9", 147.08, 252.00], ["M9", 147.08, 256.00],
  ["M9", 154.28, 244.00], ["M9", 154.28, 248.00], ["M9", 154.28, 252.00], ["M9", 154.28, 256.00],
  ["M9", 147.08, 294.00], ["M9", 147.08, 298.00], ["M9", 147.08, 302.00], ["M9", 147.08, 306.00],
  ["M9", 154.28, 294.00], ["M9", 154.28, 298.00], ["M9", 154.28, 302.00], ["M9", 154.28, 306.00],
  ["M9", 197.48, 44.00], ["M9", 197.48, 48.00], ["M9", 197.48, 52.00], ["M9", 197.48, 56.00],
  ["M9", 204.68, 44.00], ["M9", 204.68, 48.00], ["M9", 204.68, 52.00], ["M9", 204.68, 56.00],
  ["M9", 197.48, 94.00], ["M9", 197.48, 98.00], ["M9", 197.48, 102.00], ["M9", 197.48, 106.00],
  ["M9", 204.68, 94.00], ["M9", 204.68, 98.00], ["M9", 204.68, 102.00], ["M9", 204.68, 106.00],
  ["M9", 197.48, 144.00], ["M9", 197.48, 148.00], ["M9", 197.48, 152.00], ["M9", 197.48, 156.00],
  ["M9", 204.68, 144.00], ["M9", 204.68, 148.00], ["M9", 204.68, 152.00], ["M9", 204.68, 156.00],
  ["M9", 197.48, 194.00], ["M9", 197.48, 198.00], ["M9", 197.48, 202.00], ["M9", 197.48, 206.00],
  ["M9", 204.68, 194.00], ["M9", 204.68, 198.00], ["M9", 204.68, 202.00], ["M9", 204.68, 206.00],
  ["M9", 197.48, 244.00], ["M9", 197.48, 248.00], ["M9", 197.48, 252.00], ["M9", 197.48, 256.00],
  ["M9", 204.68, 244.00], ["M9", 204.68, 248.00], ["M9", 204.68, 252.00], ["M9", 204.68, 256.00],
  ["M9", 197.48, 294.00], ["M9", 197.48, 298.00], ["M9", 197.48, 302.00], ["M9", 197.48, 306.00],
  ["M9", 204.68, 294.00], ["M9", 204.68, 298.00], ["M9", 204.68, 302.00], ["M9", 204.68, 306.00],
  ["M9", 247.88, 44.00], ["M9", 247.88, 48.00], ["M9", 247.88, 52.00], ["M9", 247.88, 56.00],
  ["M9", 255.08, 44.00], ["M9", 255.08, 48.00], ["M9", 255.08, 52.00], ["M9", 255.08, 56.00],
  ["M9", 247.88, 94.00], ["M9", 247.88, 98.00], ["M9", 247.88, 102.00], ["M9", 247.88, 106.00],
  ["M9", 255.08, 94.00], ["M9", 255.08, 98.00], ["M9", 255.08, 102.00], ["M9", 255.08, 106.00],
  ["M9", 247.88, 144.00], ["M9", 247.88, 148.00], ["M9", 247.88, 152.00], ["M9", 247.88, 156.00],
  ["M9", 255.08, 144.00], ["M9", 255.08, 148.00], ["M9", 255.08, 152.00], ["M9", 255.08, 156.00],
  ["M9", 247.88, 194.00], ["M9", 247.88, 198.00], ["M9", 247.88, 202.00], ["M9", 247.88, 206.00],
  ["M9", 255.08, 194.00], ["M9", 255.08, 198.00], ["M9", 255.08, 202.00], ["M9", 255.08, 206.00],
  ["M9", 247.88, 244.00], ["M9", 247.88, 248.00], ["M9", 247.88, 252.00], ["M9", 247.88, 256.00],
  ["M9", 255.08, 244.00], ["M9", 255.08, 248.00], ["M9", 255.08, 252.00], ["M9", 255.08, 256.00],
  ["M9", 247.88, 294.00], ["M9", 247.88, 298.00], ["M9", 247.88, 302.00], ["M9", 247.88, 306.00],
  ["M9", 255.08, 294.00], ["M9", 255.08, 298.00], ["M9", 255.08, 302.00], ["M9", 255.08, 306.00],
]

[[allow]]
what = "unread_input"
names = ["haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave decodes 64 KB and takes every transfer as a single one (NONSEQ and SEQ alike), so these AHB inputs are ignored"

# Crossings between clk and hclk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_req", "u_cross.cross_ack", "u_cross.cross_idle", "u_cross.cross_ready"]
reason = "the AHB handshake's request and its three answer levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_write", "u_ahb.cross_wdata", "u_ahb.cross_addr"]
reason = "held stable under the request, and taken in the clk domain only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cross.cross_err", "u_cross.cross_rdata"]
reason = "held stable under the acknowledge, and taken in the hclk domain only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync.stages", "u_align.reset_n", "u_cross.reset_n", "u_hub.reset_n", "u_north.reset_n", "u_row0.reset_n", "u_row1.reset_n", "u_row2.reset_n", "u_row3.reset_n", "u_slot.reset_n", "u_south.reset_n"]
reason = "clk reset port: asserted asynchronously through the synchronizer, released on its second stage, and registered once more in each unit"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_hrst_sync.stages"]
reason = "hclk reset port, through its two-flop synchronizer"

# Synthesis builds the AHB domain's reset bypass (scan_mode ? hresetn :
# the synchronizer's registered copy) as one OA222 gate with the consensus
# term (!hresetn | copy), whose inverter of hresetn it shares with
# hreadyout's OR. With scan_mode held low the gate's output is the copy
# alone, and the consensus term only repeats it, so hresetn does not reach
# the slave's registers; the search follows the term all the same.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["hresetn"]
to = ["u_ahb.*"]
reason = "structural only: hresetn enters the reset bypass gate's consensus term, which with scan_mode low repeats the synchronizer's registered copy, so the slave's registers see only the registered reset"
