include = "signoff/engine.limits.toml"
design = "designs/engine.json"
patience = 3

[files]
synth = "build/engine/base.v"
def = "build/engine/final.def"
gds = "build/engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "pll"
lef = "views/pll/pll.lef"
lib = { slow = "views/pll/pll_ss.lib", typical = "views/pll/pll_tt.lib", fast = "views/pll/pll_ff.lib" }
model = ["sim/models/pll_model_ctrl.sv", "sim/models/pll.sv"]

[[macro]]
name = "tile"
lef = "build/tile/views/tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/tile_ss.lib", typical = "build/tile/views/tile_tt.lib", fast = "build/tile/views/tile_ff.lib" }
# the tile's own run at 1.0 GHz, whose power each copy counts
report = "build/signoff/tile/report.json"

# bumps
# 16 um pads on a 43.2 um grid for each rail, staggered by 21.6 um, each fed at three points along every M9 strap of its rail under it
[power]
# begin of the generated bump sources: scripts/bump_sources.py, make bumps
sources.VDD = [
  ["M9", 8.6, 15.6], ["M9", 8.6, 21.6], ["M9", 8.6, 27.6], ["M9", 15.0, 15.6], ["M9", 15.0, 21.6], ["M9", 15.0, 27.6],
  ["M9", 8.6, 58.8], ["M9", 8.6, 64.8], ["M9", 8.6, 70.8], ["M9", 15.0, 58.8], ["M9", 15.0, 64.8], ["M9", 15.0, 70.8],
  ["M9", 8.6, 102.0], ["M9", 8.6, 108.0], ["M9", 8.6, 114.0], ["M9", 15.0, 102.0], ["M9", 15.0, 108.0], ["M9", 15.0, 114.0],
  ["M9", 8.6, 145.2], ["M9", 8.6, 151.2], ["M9", 8.6, 157.2], ["M9", 15.0, 145.2], ["M9", 15.0, 151.2], ["M9", 15.0, 157.2],
  ["M9", 8.6, 188.4], ["M9", 8.6, 194.4], ["M9", 8.6, 200.4], ["M9", 15.0, 188.4], ["M9", 15.0, 194.4], ["M9", 15.0, 200.4],
  ["M9", 8.6, 231.6], ["M9", 8.6, 237.6], ["M9", 8.6, 243.6], ["M9", 15.0, 231.6], ["M9", 15.0, 237.6], ["M9", 15.0, 243.6],
  ["M9", 8.6, 274.8], ["M9", 8.6, 280.8], ["M9", 8.6, 286.8], ["M9", 15.0, 274.8], ["M9", 15.0, 280.8], ["M9", 15.0, 286.8],
  ["M9", 8.6, 318.0], ["M9", 8.6, 324.0], ["M9", 8.6, 330.0], ["M9", 15.0, 318.0], ["M9", 15.0, 324.0], ["M9", 15.0, 330.0],
  ["M9", 8.6, 361.2], ["M9", 8.6, 367.2], ["M9", 8.6, 373.2], ["M9", 15.0, 361.2], ["M9", 15.0, 367.2], ["M9", 15.0, 373.2],
  ["M9", 8.6, 404.4], ["M9", 8.6, 410.4], ["M9", 8.6, 416.4], ["M9", 15.0, 404.4], ["M9", 15.0, 410.4], ["M9", 15.0, 416.4],
  ["M9", 47.0, 15.6], ["M9", 47.0, 21.6], ["M9", 47.0, 27.6], ["M9", 53.4, 15.6], ["M9", 53.4, 21.6], ["M9", 53.4, 27.6],
  ["M9", 47.0, 58.8], ["M9", 47.0, 64.8], ["M9", 47.0, 70.8], ["M9", 53.4, 58.8], ["M9", 53.4, 64.8], ["M9", 53.4, 70.8],
  ["M9", 47.0, 102.0], ["M9", 47.0, 108.0], ["M9", 47.0, 114.0], ["M9", 53.4, 102.0], ["M9", 53.4, 108.0], ["M9", 53.4, 114.0],
  ["M9", 47.0, 145.2], ["M9", 47.0, 151.2], ["M9", 47.0, 157.2], ["M9", 53.4, 145.2], ["M9", 53.4, 151.2], ["M9", 53.4, 157.2],
  ["M9", 47.0, 188.4], ["M9", 47.0, 194.4], ["M9", 47.0, 200.4], ["M9", 53.4, 188.4], ["M9", 53.4, 194.4], ["M9", 53.4, 200.4],
  ["M9", 47.0, 231.6], ["M9", 47.0, 237.6], ["M9", 47.0, 243.6], ["M9", 53.4, 231.6], ["M9", 53.4, 237.6], ["M9", 53.4, 243.6],
  ["M9", 47.0, 274.8], ["M9", 47.0, 280.8], ["M9", 47.0, 286.8], ["M9", 53.4, 274.8], ["M9", 53.4, 280.8], ["M9", 53.4, 286.8],
  ["M9", 47.0, 318.0], ["M9", 47.0, 324.0], ["M9", 47.0, 330.0], ["M9", 53.4, 318.0], ["M9", 53.4, 324.0], ["M9", 53.4, 330.0],
  ["M9", 47.0, 361.2], ["M9", 47.0, 367.2], ["M9", 47.0, 373.2], ["M9", 53.4, 361.2], ["M9", 53.4, 367.2], ["M9", 53.4, 373.2],
  ["M9", 47.0, 404.4], ["M9", 47.0, 410.4], ["M9", 47.0, 416.4], ["M9", 53.4, 404.4], ["M9", 53.4, 410.4], ["M9", 53.4, 416.4],
  ["M9", 91.8, 15.6], ["M9", 91.8, 21.6], ["M9", 91.8, 27.6], ["M9", 98.2, 15.6], ["M9", 98.2, 21.6], ["M9", 98.2, 27.6],
  ["M9", 91.8, 58.8], ["M9", 91.8, 64.8], ["M9", 91.8, 70.8], ["M9", 98.2, 58.8], ["M9", 98.2, 64.8], ["M9", 98.2, 70.8],
  ["M9", 91.8, 102.0], ["M9", 91.8, 108.0], ["M9", 91.8, 114.0], ["M9", 98.2, 102.0], ["M9", 98.2, 108.0], ["M9", 98.2, 114.0],
  ["M9", 91.8, 145.2], ["M9", 91.8, 151.2], ["M9", 91.8, 157.2], ["M9", 98.2, 145.2], ["M9", 98.2, 151.2], ["M9", 98.2, 157.2],
  ["M9", 91.8, 188.4], ["M9", 91.8, 194.4], ["M9", 91.8, 200.4], ["M9", 98.2, 188.4], ["M9", 98.2, 194.4], ["M9", 98.2, 200.4],
  ["M9", 91.8, 231.6], ["M9", 91.8, 237.6], ["M9", 91.8, 243.6], ["M9", 98.2, 231.6], ["M9", 98.2, 237.6], ["M9", 98.2, 243.6],
  ["M9", 91.8, 274.8], ["M9", 91.8, 280.8], ["M9", 91.8, 286.8], ["M9", 98.2, 274.8], ["M9", 98.2, 280.8], ["M9", 98.2, 286.8],
  ["M9", 91.8, 318.0], ["M9", 91.8, 324.0], ["M9", 91.8, 330.0], ["M9", 98.2, 318.0], ["M9", 98.2, 324.0], ["M9", 98.2, 330.0],
  ["M9", 91.8, 361.2], ["M9", 91.8, 367.2], ["M9", 91.8, 373.2], ["M9", 98.2, 361.2], ["M9", 98.2, 367.2], ["M9", 98.2, 373.2],
  ["M9", 91.8, 404.4], ["M9", 91.8, 410.4], ["M9", 91.8, 416.4], ["M9", 98.2, 404.4], ["M9", 98.2, 410.4], ["M9", 98.2, 416.4],
  ["M9", 136.6, 15.6], ["M9", 136.6, 21.6], ["M9", 136.6, 27.6], ["M9", 143.0, 15.6], ["M9", 143.0, 21.6], ["M9", 143.0, 27.6],
  ["M9", 136.6, 58.8], ["M9", 136.6, 64.8], ["M9", 136.6, 70.8], ["M9", 143.0, 58.8], ["M9", 143.0, 64.8], ["M9", 143.0, 70.8],
  ["M9", 136.6, 102.0], ["M9", 136.6, 108.0], ["M9", 136.6, 114.0], ["M9", 143.0, 102.0], ["M9", 143.0, 108.0], ["M9", 143.0, 114.0],
  ["M9", 136.6, 145.2], ["M9", 136.6, 151.2], ["M9", 136.6, 157.2], ["M9", 143.0, 145.2], ["M9", 143.0, 151.2], ["M9", 143.0, 157.2],
  ["M9", 136.6, 188.4], ["M9", 136.6, 194.4], ["M9", 136.6, 200.4], ["M9", 143.0, 188.4], ["M9", 143.0, 194.4], ["M9", 143.0, 200.4],
  ["M9", 136.6, 231.6], ["M9", 136.6, 237.6], ["M9", 136.6, 243.6], ["M9", 143.0, 231.6], ["M9", 143.0, 237.6], ["M9", 143.0, 243.6],
  ["M9", 136.6, 274.8], ["M9", 136.6, 280.8], ["M9", 136.6, 286.8], ["M9", 143.0, 274.8], ["M9", 143.0, 280.8], ["M9", 143.0, 286.8],
  ["M9", 136.6, 318.0], ["M9", 136.6, 324.0], ["M9", 136.6, 330.0], ["M9", 143.0, 318.0], ["M9", 143.0, 324.0], ["M9", 143.0, 330.0],
  ["M9", 136.6, 361.2], ["M9", 136.6, 367.2], ["M9", 136.6, 373.2], ["M9", 143.0, 361.2], ["M9", 143.0, 367.2], ["M9", 143.0, 373.2],
  ["M9", 136.6, 404.4], ["M9", 136.6, 410.4], ["M9", 136.6, 416.4], ["M9", 143.0, 404.4], ["M9", 143.0, 410.4], ["M9", 143.0, 416.4],
  ["M9", 175.0, 15.6], ["M9", 175.0, 21.6], ["M9", 175.0, 27.6], ["M9", 181.4, 15.6], ["M9", 181.4, 21.6], ["M9", 181.4, 27.6],
  ["M9", 187.8, 15.6], ["M9", 187.8, 21.6], ["M9", 187.8, 27.6], ["M9", 175.0, 58.8], ["M9", 175.0, 64.8], ["M9", 175.0, 70.8],
  ["M9", 181.4, 58.8], ["M9", 181.4, 64.8], ["M9", 181.4, 70.8], ["M9", 187.8, 58.8], ["M9", 187.8, 64.8], ["M9", 187.8, 70.8],
  ["M9", 175.0, 102.0], ["M9", 175.0, 108.0], ["M9", 175.0, 114.0], ["M9", 181.4, 102.0], ["M9", 181.4, 108.0], ["M9", 181.4, 114.0],
  ["M9", 187.8, 102.0], ["M9", 187.8, 108.0], ["M9", 187.8, 114.0], ["M9", 175.0, 145.2], ["M9", 175.0, 151.2], ["M9", 175.0, 157.2],
  ["M9", 181.4, 145.2], ["M9", 181.4, 151.2], ["M9", 181.4, 157.2], ["M9", 187.8, 145.2], ["M9", 187.8, 151.2], ["M9", 187.8, 157.2],
  ["M9", 175.0, 188.4], ["M9", 175.0, 194.4], ["M9", 175.0, 200.4], ["M9", 181.4, 188.4], ["M9", 181.4, 194.4], ["M9", 181.4, 200.4],
  ["M9", 187.8, 188.4], ["M9", 187.8, 194.4], ["M9", 187.8, 200.4], ["M9", 175.0, 231.6], ["M9", 175.0, 237.6], ["M9", 175.0, 243.6],
  ["M9", 181.4, 231.6], ["M9", 181.4, 237.6], ["M9", 181.4, 243.6], ["M9", 187.8, 231.6], ["M9", 187.8, 237.6], ["M9", 187.8, 243.6],
  ["M9", 175.0, 274.8], ["M9", 175.0, 280.8], ["M9", 175.0, 286.8], ["M9", 181.4, 274.8], ["M9", 181.4, 280.8], ["M9", 181.4, 286.8],
  ["M9", 187.8, 274.8], ["M9", 187.8, 280.8], ["M9", 187.8, 286.8], ["M9", 175.0, 318.0], ["M9", 175.0, 324.0], ["M9", 175.0, 330.0],
  ["M9", 181.4, 318.0], ["M9", 181.4, 324.0], ["M9", 181.4, 330.0], ["M9", 187.8, 318.0], ["M9", 187.8, 324.0], ["M9", 187.8, 330.0],
  ["M9", 175.0, 361.2], ["M9", 175.0, 367.2], ["M9", 175.0, 373.2], ["M9", 181.4, 361.2], ["M9", 181.4, 367.2], ["M9", 181.4, 373.2],
  ["M9", 187.8, 361.2], ["M9", 187.8, 367.2], ["M9", 187.8, 373.2], ["M9", 175.0, 404.4], ["M9", 175.0, 410.4], ["M9", 175.0, 416.4],
  ["M9", 181.4, 404.4], ["M9", 181.4, 410.4], ["M9", 181.4, 416.4], ["M9", 187.8, 404.4], ["M9", 187.8, 410.4], ["M9", 187.8, 416.4],
  ["M9", 219.8, 15.6], ["M9", 219.8, 21.6], ["M9", 219.8, 27.6], ["M9", 226.2, 15.6], ["M9", 226.2, 21.6], ["M9", 226.2, 27.6],
  ["M9", 219.8, 58.8], ["M9", 219.8, 64.8], ["M9", 219.8, 70.8], ["M9", 226.2, 58.8], ["M9", 226.2, 64.8], ["M9", 226.2, 70.8],
  ["M9", 219.8, 102.0], ["M9", 219.8, 108.0], ["M9", 219.8, 114.0], ["M9", 226.2, 102.0], ["M9", 226.2, 108.0], ["M9", 226.2, 114.0],
  ["M9", 219.8, 145.2], ["M9", 219.8, 151.2], ["M9", 219.8, 157.2], ["M9", 226.2, 145.2], ["M9", 226.2, 151.2], ["M9", 226.2, 157.2],
  ["M9", 219.8, 188.4], ["M9", 219.8, 194.4], ["M9", 219.8, 200.4], ["M9", 226.2, 188.4], ["M9", 226.2, 194.4], ["M9", 226.2, 200.4],
  ["M9", 219.8, 231.6], ["M9", 219.8, 237.6], ["M9", 219.8, 243.6], ["M9", 226.2, 231.6], ["M9", 226.2, 237.6], ["M9", 226.2, 243.6],
  ["M9", 219.8, 274.8], ["M9", 219.8, 280.8], ["M9", 219.8, 286.8], ["M9", 226.2, 274.8], ["M9", 226.2, 280.8], ["M9", 226.2, 286.8],
  ["M9", 219.8, 318.0], ["M9", 219.8, 324.0], ["M9", 219.8, 330.0], ["M9", 226.2, 318.0], ["M9", 226.2, 324.0], ["M9", 226.2, 330.0],
  ["M9", 219.8, 361.2], ["M9", 219.8, 367.2], ["M9", 219.8, 373.2], ["M9", 226.2, 361.2], ["M9", 226.2, 367.2], ["M9", 226.2, 373.2],
  ["M9", 219.8, 404.4], ["M9", 219.8, 410.4], ["M9", 219.8, 416.4], ["M9", 226.2, 404.4], ["M9", 226.2, 410.4], ["M9", 226.2, 416.4],
  ["M9", 264.6, 15.6], ["M9", 264.6, 21.6], ["M9", 264.6, 27.6], ["M9", 271.0, 15.6], ["M9", 271.0, 21.6], ["M9", 271.0, 27.6],
  ["M9", 264.6, 58.8], ["M9", 264.6, 64.8], ["M9", 264.6, 70.8], ["M9", 271.0, 58.8], ["M9", 271.0, 64.8], ["M9", 271.0, 70.8],
  ["M9", 264.6, 102.0], ["M9", 264.6, 108.0], ["M9", 264.6, 114.0], ["M9", 271.0, 102.0], ["M9", 271.0, 108.0], ["M9", 271.0, 114.0],
  ["M9", 264.6, 145.2], ["M9", 264.6, 151.2], ["M9", 264.6, 157.2], ["M9", 271.0, 145.2], ["M9", 271.0, 151.2], ["M9", 271.0, 157.2],
  ["M9", 264.6, 188.4], ["M9", 264.6, 194.4], ["M9", 264.6, 200.4], ["M9", 271.0, 188.4], ["M9", 271.0, 194.4], ["M9", 271.0, 200.4],
  ["M9", 264.6, 231.6], ["M9", 264.6, 237.6], ["M9", 264.6, 243.6], ["M9", 271.0, 231.6], ["M9", 271.0, 237.6], ["M9", 271.0, 243.6],
  ["M9", 264.6, 274.8], ["M9", 264.6, 280.8], ["M9", 264.6, 286.8], ["M9", 271.0, 274.8], ["M9", 271.0, 280.8], ["M9", 271.0, 286.8],
  ["M9", 264.6, 318.0], ["M9", 264.6, 324.0], ["M9", 264.6, 330.0], ["M9", 271.0, 318.0], ["M9", 271.0, 324.0], ["M9", 271.0, 330.0],
  ["M9", 264.6, 361.2], ["M9", 264.6, 367.2], ["M9", 264.6, 373.2], ["M9", 271.0, 361.2], ["M9", 271.0, 367.2], ["M9", 271.0, 373.2],
  ["M9", 264.6, 404.4], ["M9", 264.6, 410.4], ["M9", 264.6, 416.4], ["M9", 271.0, 404.4], ["M9", 271.0, 410.4], ["M9", 271.0, 416.4],
  ["M9", 309.4, 15.6], ["M9", 309.4, 21.6], ["M9", 309.4, 27.6], ["M9", 315.8, 15.6], ["M9", 315.8, 21.6], ["M9", 315.8, 27.6],
  ["M9", 309.4, 58.8], ["M9", 309.4, 64.8], ["M9", 309.4, 70.8], ["M9", 315.8, 58.8], ["M9", 315.8, 64.8], ["M9", 315.8, 70.8],
  ["M9", 309.4, 102.0], ["M9", 309.4, 108.0], ["M9", 309.4, 114.0], ["M9", 315.8, 102.0], ["M9", 315.8, 108.0], ["M9", 315.8, 114.0],
  ["M9", 309.4, 145.2], ["M9", 309.4, 151.2], ["M9", 309.4, 157.2], ["M9", 315.8, 145.2], ["M9", 315.8, 151.2], ["M9", 315.8, 157.2],
  ["M9", 309.4, 188.4], ["M9", 309.4, 194.4], ["M9", 309.4, 200.4], ["M9", 315.8, 188.4], ["M9", 315.8, 194.4], ["M9", 315.8, 200.4],
  ["M9", 309.4, 231.6], ["M9", 309.4, 237.6], ["M9", 309.4, 243.6], ["M9", 315.8, 231.6], ["M9", 315.8, 237.6], ["M9", 315.8, 243.6],
  ["M9", 309.4, 274.8], ["M9", 309.4, 280.8], ["M9", 309.4, 286.8], ["M9", 315.8, 274.8], ["M9", 315.8, 280.8], ["M9", 315.8, 286.8],
  ["M9", 309.4, 318.0], ["M9", 309.4, 324.0], ["M9", 309.4, 330.0], ["M9", 315.8, 318.0], ["M9", 315.8, 324.0], ["M9", 315.8, 330.0],
  ["M9", 309.4, 361.2], ["M9", 309.4, 367.2], ["M9", 309.4, 373.2], ["M9", 315.8, 361.2], ["M9", 315.8, 367.2], ["M9", 315.8, 373.2],
  ["M9", 309.4, 404.4], ["M9", 309.4, 410.4], ["M9", 309.4, 416.4], ["M9", 315.8, 404.4], ["M9", 315.8, 410.4], ["M9", 315.8, 416.4],
]
sources.VSS = [
  ["M9", 24.6, 37.2], ["M9", 24.6, 43.2], ["M9", 24.6, 49.2], ["M9", 31.0, 37.2], ["M9", 31.0, 43.2], ["M9", 31.0, 49.2],
  ["M9", 24.6, 80.4], ["M9", 24.6, 86.4], ["M9", 24.6, 92.4], ["M9", 31.0, 80.4], ["M9", 31.0, 86.4], ["M9", 31.0, 92.4],
  ["M9", 24.6, 123.6], ["M9", 24.6, 129.6], ["M9", 24.6, 135.6], ["M9", 31.0, 123.6], ["M9", 31.0, 129.6], ["M9", 31.0, 135.6],
  ["M9", 24.6, 166.8], ["M9", 24.6, 172.8], ["M9", 24.6, 178.8], ["M9", 31.0, 166.8], ["M9", 31.0, 172.8], ["M9", 31.0, 178.8],
  ["M9", 24.6, 210.0], ["M9", 24.6, 216.0], ["M9", 24.6, 222.0], ["M9", 31.0, 210.0], ["M9", 31.0, 216.0], ["M9", 31.0, 222.0],
  ["M9", 24.6, 253.2], ["M9", 24.6, 259.2], ["M9", 24.6, 265.2], ["M9", 31.0, 253.2], ["M9", 31.0, 259.2], ["M9", 31.0, 265.2],
  ["M9", 24.6, 296.4], ["M9", 24.6, 302.4], ["M9", 24.6, 308.4], ["M9", 31.0, 296.4], ["M9", 31.0, 302.4], ["M9", 31.0, 308.4],
  ["M9", 24.6, 339.6], ["M9", 24.6, 345.6], ["M9", 24.6, 351.6], ["M9", 31.0, 339.6], ["M9", 31.0, 345.6], ["M9", 31.0, 351.6],
  ["M9", 24.6, 382.8], ["M9", 24.6, 388.8], ["M9", 24.6, 394.8], ["M9", 31.0, 382.8], ["M9", 31.0, 388.8], ["M9", 31.0, 394.8],
  ["M9", 69.4, 37.2], ["M9", 69.4, 43.2], ["M9", 69.4, 49.2], ["M9", 75.8, 37.2], ["M9", 75.8, 43.2], ["M9", 75.8, 49.2],
  ["M9", 69.4, 80.4], ["M9", 69.4, 86.4], ["M9", 69.4, 92.4], ["M9", 75.8, 80.4], ["M9", 75.8, 86.4], ["M9", 75.8, 92.4],
  ["M9", 69.4, 123.6], ["M9", 69.4, 129.6], ["M9", 69.4, 135.6], ["M9", 75.8, 123.6], ["M9", 75.8, 129.6], ["M9", 75.8, 135.6],
  ["M9", 69.4, 166.8], ["M9", 69.4, 172.8], ["M9", 69.4, 178.8], ["M9", 75.8, 166.8], ["M9", 75.8, 172.8], ["M9", 75.8, 178.8],
  ["M9", 69.4, 210.0], ["M9", 69.4, 216.0], ["M9", 69.4, 222.0], ["M9", 75.8, 210.0], ["M9", 75.8, 216.0], ["M9", 75.8, 222.0],
  ["M9", 69.4, 253.2], ["M9", 69.4, 259.2], ["M9", 69.4, 265.2], ["M9", 75.8, 253.2], ["M9", 75.8, 259.2], ["M9", 75.8, 265.2],
  ["M9", 69.4, 296.4], ["M9", 69.4, 302.4], ["M9", 69.4, 308.4], ["M9", 75.8, 296.4], ["M9", 75.8, 302.4], ["M9", 75.8, 308.4],
  ["M9", 69.4, 339.6], ["M9", 69.4, 345.6], ["M9", 69.4, 351.6], ["M9", 75.8, 339.6], ["M9", 75.8, 345.6], ["M9", 75.8, 351.6],
  ["M9", 69.4, 382.8], ["M9", 69.4, 388.8], ["M9", 69.4, 394.8], ["M9", 75.8, 382.8], ["M9", 75.8, 388.8], ["M9", 75.8, 394.8],
  ["M9", 114.2, 37.2], ["M9", 114.2, 43.2], ["M9", 114.2, 49.2], ["M9", 120.6, 37.2], ["M9", 120.6, 43.2], ["M9", 120.6, 49.2],
  ["M9", 114.2, 80.4], ["M9", 114.2, 86.4], ["M9", 114.2, 92.4], ["M9", 120.6, 80.4], ["M9", 120.6, 86.4], ["M9", 120.6, 92.4],
  ["M9", 114.2, 123.6], ["M9", 114.2, 129.6], ["M9", 114.2, 135.6], ["M9", 120.6, 123.6], ["M9", 120.6, 129.6], ["M9", 120.6, 135.6],
  ["M9", 114.2, 166.8], ["M9", 114.2, 172.8], ["M9", 114.2, 178.8], ["M9", 120.6, 166.8], ["M9", 120.6, 172.8], ["M9", 120.6, 178.8],
  ["M9", 114.2, 210.0], ["M9", 114.2, 216.0], ["M9", 114.2, 222.0], ["M9", 120.6, 210.0], ["M9", 120.6, 216.0], ["M9", 120.6, 222.0],
  ["M9", 114.2, 253.2], ["M9", 114.2, 259.2], ["M9", 114.2, 265.2], ["M9", 120.6, 253.2], ["M9", 120.6, 259.2], ["M9", 120.6, 265.2],
  ["M9", 114.2, 296.4], ["M9", 114.2, 302.4], ["M9", 114.2, 308.4], ["M9", 120.6, 296.4], ["M9", 120.6, 302.4], ["M9", 120.6, 308.4],
  ["M9", 114.2, 339.6], ["M9", 114.2, 345.6], ["M9", 114.2, 351.6], ["M9", 120.6, 339.6], ["M9", 120.6, 345.6], ["M9", 120.6, 351.6],
  ["M9", 114.2, 382.8], ["M9", 114.2, 388.8], ["M9", 114.2, 394.8], ["M9", 120.6, 382.8], ["M9", 120.6, 388.8], ["M9", 120.6, 394.8],
  ["M9", 159.0, 37.2], ["M9", 159.0, 43.2], ["M9", 159.0, 49.2], ["M9", 165.4, 37.2], ["M9", 165.4, 43.2], ["M9", 165.4, 49.2],
  ["M9", 159.0, 80.4], ["M9", 159.0, 86.4], ["M9", 159.0, 92.4], ["M9", 165.4, 80.4], ["M9", 165.4, 86.4], ["M9", 165.4, 92.4],
  ["M9", 159.0, 123.6], ["M9", 159.0, 129.6], ["M9", 159.0, 135.6], ["M9", 165.4, 123.6], ["M9", 165.4, 129.6], ["M9", 165.4, 135.6],
  ["M9", 159.0, 166.8], ["M9", 159.0, 172.8], ["M9", 159.0, 178.8], ["M9", 165.4, 166.8], ["M9", 165.4, 172.8], ["M9", 165.4, 178.8],
  ["M9", 159.0, 210.0], ["M9", 159.0, 216.0], ["M9", 159.0, 222.0], ["M9", 165.4, 210.0], ["M9", 165.4, 216.0], ["M9", 165.4, 222.0],
  ["M9", 159.0, 253.2], ["M9", 159.0, 259.2], ["M9", 159.0, 265.2], ["M9", 165.4, 253.2], ["M9", 165.4, 259.2], ["M9", 165.4, 265.2],
  ["M9", 159.0, 296.4], ["M9", 159.0, 302.4], ["M9", 159.0, 308.4], ["M9", 165.4, 296.4], ["M9", 165.4, 302.4], ["M9", 165.4, 308.4],
  ["M9", 159.0, 339.6], ["M9", 159.0, 345.6], ["M9", 159.0, 351.6], ["M9", 165.4, 339.6], ["M9", 165.4, 345.6], ["M9", 165.4, 351.6],
  ["M9", 159.0, 382.8], ["M9", 159.0, 388.8], ["M9", 159.0, 394.8], ["M9", 165.4, 382.8], ["M9", 165.4, 388.8], ["M9", 165.4, 394.8],
  ["M9", 197.4, 37.2], ["M9", 197.4, 43.2], ["M9", 197.4, 49.2], ["M9", 203.8, 37.2], ["M9", 203.8, 43.2], ["M9", 203.8, 49.2],
  ["M9", 197.4, 80.4], ["M9", 197.4, 86.4], ["M9", 197.4, 92.4], ["M9", 203.8, 80.4], ["M9", 203.8, 86.4], ["M9", 203.8, 92.4],
  ["M9", 197.4, 123.6], ["M9", 197.4, 129.6], ["M9", 197.4, 135.6], ["M9", 203.8, 123.6], ["M9", 203.8, 129.6], ["M9", 203.8, 135.6],
  ["M9", 197.4, 166.8], ["M9", 197.4, 172.8], ["M9", 197.4, 178.8], ["M9", 203.8, 166.8], ["M9", 203.8, 172.8], ["M9", 203.8, 178.8],
  ["M9", 197.4, 210.0], ["M9", 197.4, 216.0], ["M9", 197.4, 222.0], ["M9", 203.8, 210.0], ["M9", 203.8, 216.0], ["M9", 203.8, 222.0],
  ["M9", 197.4, 253.2], ["M9", 197.4, 259.2], ["M9", 197.4, 265.2], ["M9", 203.8, 253.2], ["M9", 203.8, 259.2], ["M9", 203.8, 265.2],
  ["M9", 197.4, 296.4], ["M9", 197.4, 302.4], ["M9", 197.4, 308.4], ["M9", 203.8, 296.4], ["M9", 203.8, 302.4], ["M9", 203.8, 308.4],
  ["M9", 197.4, 339.6], ["M9", 197.4, 345.6], ["M9", 197.4, 351.6], ["M9", 203.8, 339.6], ["M9", 203.8, 345.6], ["M9", 203.8, 351.6],
  ["M9", 197.4, 382.8], ["M9", 197.4, 388.8], ["M9", 197.4, 394.8], ["M9", 203.8, 382.8], ["M9", 203.8, 388.8], ["M9", 203.8, 394.8],
  ["M9", 242.2, 37.2], ["M9", 242.2, 43.2], ["M9", 242.2, 49.2], ["M9", 248.6, 37.2], ["M9", 248.6, 43.2], ["M9", 248.6, 49.2],
  ["M9", 242.2, 80.4], ["M9", 242.2, 86.4], ["M9", 242.2, 92.4], ["M9", 248.6, 80.4], ["M9", 248.6, 86.4], ["M9", 248.6, 92.4],
  ["M9", 242.2, 123.6], ["M9", 242.2, 129.6], ["M9", 242.2, 135.6], ["M9", 248.6, 123.6], ["M9", 248.6, 129.6], ["M9", 248.6, 135.6],
  ["M9", 242.2, 166.8], ["M9", 242.2, 172.8], ["M9", 242.2, 178.8], ["M9", 248.6, 166.8], ["M9", 248.6, 172.8], ["M9", 248.6, 178.8],
  ["M9", 242.2, 210.0], ["M9", 242.2, 216.0], ["M9", 242.2, 222.0], ["M9", 248.6, 210.0], ["M9", 248.6, 216.0], ["M9", 248.6, 222.0],
  ["M9", 242.2, 253.2], ["M9", 242.2, 259.2], ["M9", 242.2, 265.2], ["M9", 248.6, 253.2], ["M9", 248.6, 259.2], ["M9", 248.6, 265.2],
  ["M9", 242.2, 296.4], ["M9", 242.2, 302.4], ["M9", 242.2, 308.4], ["M9", 248.6, 296.4], ["M9", 248.6, 302.4], ["M9", 248.6, 308.4],
  ["M9", 242.2, 339.6], ["M9", 242.2, 345.6], ["M9", 242.2, 351.6], ["M9", 248.6, 339.6], ["M9", 248.6, 345.6], ["M9", 248.6, 351.6],
  ["M9", 242.2, 382.8], ["M9", 242.2, 388.8], ["M9", 242.2, 394.8], ["M9", 248.6, 382.8], ["M9", 248.6, 388.8], ["M9", 248.6, 394.8],
  ["M9", 287.0, 37.2], ["M9", 287.0, 43.2], ["M9", 287.0, 49.2], ["M9", 293.4, 37.2], ["M9", 293.4, 43.2], ["M9", 293.4, 49.2],
  ["M9", 287.0, 80.4], ["M9", 287.0, 86.4], ["M9", 287.0, 92.4], ["M9", 293.4, 80.4], ["M9", 293.4, 86.4], ["M9", 293.4, 92.4],
  ["M9", 287.0, 123.6], ["M9", 287.0, 129.6], ["M9", 287.0, 135.6], ["M9", 293.4, 123.6], ["M9", 293.4, 129.6], ["M9", 293.4, 135.6],
  ["M9", 287.0, 166.8], ["M9", 287.0, 172.8], ["M9", 287.0, 178.8], ["M9", 293.4, 166.8], ["M9", 293.4, 172.8], ["M9", 293.4, 178.8],
  ["M9", 287.0, 210.0], ["M9", 287.0, 216.0], ["M9", 287.0, 222.0], ["M9", 293.4, 210.0], ["M9", 293.4, 216.0], ["M9", 293.4, 222.0],
  ["M9", 287.0, 253.2], ["M9", 287.0, 259.2], ["M9", 287.0, 265.2], ["M9", 293.4, 253.2], ["M9", 293.4, 259.2], ["M9", 293.4, 265.2],
  ["M9", 287.0, 296.4], ["M9", 287.0, 302.4], ["M9", 287.0, 308.4], ["M9", 293.4, 296.4], ["M9", 293.4, 302.4], ["M9", 293.4, 308.4],
  ["M9", 287.0, 339.6], ["M9", 287.0, 345.6], ["M9", 287.0, 351.6], ["M9", 293.4, 339.6], ["M9", 293.4, 345.6], ["M9", 293.4, 351.6],
  ["M9", 287.0, 382.8], ["M9", 287.0, 388.8], ["M9", 287.0, 394.8], ["M9", 293.4, 382.8], ["M9", 293.4, 388.8], ["M9", 293.4, 394.8],
]
# end of the generated bump sources

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset_status_sync.stage1_q"]
reason = "the core reset state, which the ring head reports, crosses into the ring domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_sequencer.bad_command_q", "u_ring_head.clear_q[1]", "u_pll.lock", "u_core_reset_sync.stage2_q"]
reason = "the bad-command status and the core reset state into the ring domain, the ring head's clear into the core, and the PLL's asynchronous lock into PLL control each pass a two-stage synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1_q", "u_ring_reset_sync.stage2_q"]
reason = "the ring reset is asserted asynchronously and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "u_pll_control.core_run_q"]
to = ["u_tile*.rst_n", "u_tile*.ring_rst_n"]
reason = "each tile takes its core and ring resets at its pins and releases them through its own synchronizers, which the tile's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_pll_reset_sync.stage1_q", "u_pll_reset_sync.stage2_q"]
reason = "rst_n is asserted asynchronously and released to PLL control through its reset synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_pll_control.core_run_q"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "the core reset, rst_n gated by the core-run flip-flop, is asserted asynchronously and released through the core domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_pll_control.core_run_q"]
reason = "rst_n clears the core-run flip-flop asynchronously, and the flip-flop is set again only from the synchronized PLL reset at the end of the apply sequence"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "scan inputs are held at 0 in the functional mode and reach the tiles' chains only while scan_en is high"

[[crossing]]
scheme = "other"
from = ["u_pll.lock"]
to = ["u_pll_control.core_run_q"]
reason = "a falling lock clears the core-run flip-flop asynchronously so the core reset is asserted at once, and the flip-flop is set again only by the apply sequence on ring_clk after the lock synchronizer"

[[timing.analog_port]]
name = ["clk_ref"]
reason = "the PLL reference goes straight from its port to the PLL's own input, and is a clock only in shift mode"

[[timing.port]]
name = "ring_in_ready"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "axis_rst_n"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.1, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.1, 0.45]
output_ns = [0.0, 0.45]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after placement; the spare cells (spare_*) are placed with the floorplan and have no RTL counterpart, and with their data inputs tied and their outputs reaching only scan inputs they are inert while scan_en is 0"

[[coverage.exclude]]
module = "skip_controller"
text = ["default: begin"]
reason = "the state register holds only the six named states from reset on, so the other two codes are never reached"

# power, at TT on the workload run
[[goal]]
figure = "power_mw"
max = 210

# the speed grade's runs, for which the design's list of at most twelve runs has no room, so they
# count in coverage and mutants and run in make sim-engine
[[extra_bench]]
top = "engine_tb"
files = ["sim/models/pll_model_ctrl.sv", "tb/bench_pkg.sv", "tb/engine_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=speed_workload", "+test=speed_reset_core", "+test=speed_reset_ring"]
