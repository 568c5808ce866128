# Supply bumps of the top as feed points for the static drop, written by
# scripts/bump_sources.py from the top's placed DEF; do not edit by hand.
# Die 412.02 um wide, the formatter's middle at 208.27 um.
include = "signoff/readout_top.limits.toml"

[power]
# 70 bumps
sources.VDD = [["M9", 40.54, 17.8], ["M9", 40.54, 19.4], ["M9", 40.54, 21.0], ["M9", 40.54, 22.6], ["M9", 40.54, 24.2], ["M9", 40.54, 25.8], ["M9", 40.54, 27.4], ["M9", 40.54, 29.0], ["M9", 40.54, 30.6], ["M9", 40.54, 32.2], ["M9", 40.54, 57.8], ["M9", 40.54, 59.4], ["M9", 40.54, 61.0], ["M9", 40.54, 62.6], ["M9", 40.54, 64.2], ["M9", 40.54, 65.8], ["M9", 40.54, 67.4], ["M9", 40.54, 69.0], ["M9", 40.54, 70.6], ["M9", 40.54, 72.2], ["M9", 40.54, 97.8], ["M9", 40.54, 99.4], ["M9", 40.54, 101.0], ["M9", 40.54, 102.6], ["M9", 40.54, 104.2], ["M9", 40.54, 105.8], ["M9", 40.54, 107.4], ["M9", 40.54, 109.0], ["M9", 40.54, 110.6], ["M9", 40.54, 112.2], ["M9", 40.54, 137.8], ["M9", 40.54, 139.4], ["M9", 40.54, 141.0], ["M9", 40.54, 142.6], ["M9", 40.54, 144.2], ["M9", 40.54, 145.8], ["M9", 40.54, 147.4], ["M9", 40.54, 149.0], ["M9", 40.54, 150.6], ["M9", 40.54, 152.2], ["M9", 40.54, 177.8], ["M9", 40.54, 179.4], ["M9", 40.54, 181.0], ["M9", 40.54, 182.6], ["M9", 40.54, 184.2], ["M9", 40.54, 185.8], ["M9", 40.54, 187.4], ["M9", 40.54, 189.0], ["M9", 40.54, 190.6], ["M9", 40.54, 192.2], ["M9", 40.54, 217.8], ["M9", 40.54, 219.4], ["M9", 40.54, 221.0], ["M9", 40.54, 222.6], ["M9", 40.54, 224.2], ["M9", 40.54, 225.8], ["M9", 40.54, 227.4], ["M9", 40.54, 229.0], ["M9", 40.54, 230.6], ["M9", 40.54, 232.2], ["M9", 40.54, 257.8], ["M9", 40.54, 259.4], ["M9", 40.54, 261.0], ["M9", 40.54, 262.6], ["M9", 40.54, 264.2], ["M9", 80.54, 17.8], ["M9", 80.54, 19.4], ["M9", 80.54, 21.0], ["M9", 80.54, 22.6], ["M9", 80.54, 24.2], ["M9", 80.54, 25.8], ["M9", 80.54, 27.4], ["M9", 80.54, 29.0], ["M9", 80.54, 30.6], ["M9", 80.54, 32.2], ["M9", 80.54, 57.8], ["M9", 80.54, 59.4], ["M9", 80.54, 61.0], ["M9", 80.54, 62.6], ["M9", 80.54, 64.2], ["M9", 80.54, 65.8], ["M9", 80.54, 67.4], ["M9", 80.54, 69.0], ["M9", 80.54, 70.6], ["M9", 80.54, 72.2], ["M9", 80.54, 97.8], ["M9", 80.54, 99.4], ["M9", 80.54, 101.0], ["M9", 80.54, 102.6], ["M9", 80.54, 104.2], ["M9", 80.54, 105.8], ["M9", 80.54, 107.4], ["M9", 80.54, 109.0], ["M9", 80.54, 110.6], ["M9", 80.54, 112.2], ["M9", 80.54, 137.8], ["M9", 80.54, 139.4], ["M9", 80.54, 141.0], ["M9", 80.54, 142.6], ["M9", 80.54, 144.2], ["M9", 80.54, 145.8], ["M9", 80.54, 147.4], ["M9", 80.54, 149.0], ["M9", 80.54, 150.6], ["M9", 80.54, 152.2], ["M9", 80.54, 177.8], ["M9", 80.54, 179.4], ["M9", 80.54, 181.0], ["M9", 80.54, 182.6], ["M9", 80.54, 184.2], ["M9", 80.54, 185.8], ["M9", 80.54, 187.4], ["M9", 80.54, 189.0], ["M9", 80.54, 190.6], ["M9", 80.54, 192.2], ["M9", 80.54, 217.8], ["M9", 80.54, 219.4], ["M9", 80.54, 221.0], ["M9", 80.54, 222.6], ["M9", 80.54, 224.2], ["M9", 80.54, 225.8], ["M9", 80.54, 227.4], ["M9", 80.54, 229.0], ["M9", 80.54, 230.6], ["M9", 80.54, 232.2], ["M9", 80.54, 257.8], ["M9", 80.54, 259.4], ["M9", 80.54, 261.0], ["M9", 80.54, 262.6], ["M9", 80.54, 264.2], ["M9", 120.54, 17.8], ["M9", 120.54, 19.4], ["M9", 120.54, 21.0], ["M9", 120.54, 22.6], ["M9", 120.54, 24.2], ["M9", 120.54, 25.8], ["M9", 120.54, 27.4], ["M9", 120.54, 29.0], ["M9", 120.54, 30.6], ["M9", 120.54, 32.2], ["M9", 120.54, 57.8], ["M9", 120.54, 59.4], ["M9", 120.54, 61.0], ["M9", 120.54, 62.6], ["M9", 120.54, 64.2], ["M9", 120.54, 65.8], ["M9", 120.54, 67.4], ["M9", 120.54, 69.0], ["M9", 120.54, 70.6], ["M9", 120.54, 72.2], ["M9", 120.54, 97.8], ["M9", 120.54, 99.4], ["M9", 120.54, 101.0], ["M9", 120.54, 102.6], ["M9", 120.54, 104.2], ["M9", 120.54, 105.8], ["M9", 120.54, 107.4], ["M9", 120.54, 109.0], ["M9", 120.54, 110.6], ["M9", 120.54, 112.2], ["M9", 120.54, 137.8], ["M9", 120.54, 139.4], ["M9", 120.54, 141.0], ["M9", 120.54, 142.6], ["M9", 120.54, 144.2], ["M9", 120.54, 145.8], ["M9", 120.54, 147.4], ["M9", 120.54, 149.0], ["M9", 120.54, 150.6], ["M9", 120.54, 152.2], ["M9", 120.54, 177.8], ["M9", 120.54, 179.4], ["M9", 120.54, 181.0], ["M9", 120.54, 182.6], ["M9", 120.54, 184.2], ["M9", 120.54, 185.8], ["M9", 120.54, 187.4], ["M9", 120.54, 189.0], ["M9", 120.54, 190.6], ["M9", 120.54, 192.2], ["M9", 120.54, 217.8], ["M9", 120.54, 219.4], ["M9", 120.54, 221.0], ["M9", 120.54, 222.6], ["M9", 120.54, 224.2], ["M9", 120.54, 225.8], ["M9", 120.54, 227.4], ["M9", 120.54, 229.0], ["M9", 120.54, 230.6], ["M9", 120.54, 232.2], ["M9", 120.54, 257.8], ["M9", 120.54, 259.4], ["M9", 120.54, 261.0], ["M9", 120.54, 262.6], ["M9", 120.54, 264.2], ["M9", 160.54, 17.8], ["M9", 160.54, 19.4], ["M9", 160.54, 21.0], ["M9", 160.54, 22.6], ["M9", 160.54, 24.2], ["M9", 160.54, 25.8], ["M9", 160.54, 27.4], ["M9", 160.54, 29.0], ["M9", 160.54, 30.6], ["M9", 160.54, 32.2], ["M9", 160.54, 57.8], ["M9", 160.54, 59.4], ["M9", 160.54, 61.0], ["M9", 160.54, 62.6], ["M9", 160.54, 64.2], ["M9", 160.54, 65.8], ["M9", 160.54, 67.4], ["M9", 160.54, 69.0], ["M9", 160.54, 70.6], ["M9", 160.54, 72.2], ["M9", 160.54, 97.8], ["M9", 160.54, 99.4], ["M9", 160.54, 101.0], ["M9", 160.54, 102.6], ["M9", 160.54, 104.2], ["M9", 160.54, 105.8], ["M9", 160.54, 107.4], ["M9", 160.54, 109.0], ["M9", 160.54, 110.6], ["M9", 160.54, 112.2], ["M9", 160.54, 137.8], ["M9", 160.54, 139.4], ["M9", 160.54, 141.0], ["M9", 160.54, 142.6], ["M9", 160.54, 144.2], ["M9", 160.54, 145.8], ["M9", 160.54, 147.4], ["M9", 160.54, 149.0], ["M9", 160.54, 150.6], ["M9", 160.54, 152.2], ["M9", 160.54, 177.8], ["M9", 160.54, 179.4], ["M9", 160.54, 181.0], ["M9", 160.54, 182.6], ["M9", 160.54, 184.2], ["M9", 160.54, 185.8], ["M9", 160.54, 187.4], ["M9", 160.54, 189.0], ["M9", 160.54, 190.6], ["M9", 160.54, 192.2], ["M9", 160.54, 217.8], ["M9", 160.54, 219.4], ["M9", 160.54, 221.0], ["M9", 160.54, 222.6], ["M9", 160.54, 224.2], ["M9", 160.54, 225.8], ["M9", 160.54, 227.4], ["M9", 160.54, 229.0], ["M9", 160.54, 230.6], ["M9", 160.54, 232.2], ["M9", 160.54, 257.8], ["M9", 160.54, 259.4], ["M9", 160.54, 261.0], ["M9", 160.54, 262.6], ["M9", 160.54, 264.2], ["M9", 200.54, 17.8], ["M9", 200.54, 19.4], ["M9", 200.54, 21.0], ["M9", 200.54, 22.6], ["M9", 200.54, 24.2], ["M9", 200.54, 25.8], ["M9", 200.54, 27.4], ["M9", 200.54, 29.0], ["M9", 200.54, 30.6], ["M9", 200.54, 32.2], ["M9", 200.54, 57.8], ["M9", 200.54, 59.4], ["M9", 200.54, 61.0], ["M9", 200.54, 62.6], ["M9", 200.54, 64.2], ["M9", 200.54, 65.8], ["M9", 200.54, 67.4], ["M9", 200.54, 69.0], ["M9", 200.54, 70.6], ["M9", 200.54, 72.2], ["M9", 200.54, 97.8], ["M9", 200.54, 99.4], ["M9", 200.54, 101.0], ["M9", 200.54, 102.6], ["M9", 200.54, 104.2], ["M9", 200.54, 105.8], ["M9", 200.54, 107.4], ["M9", 200.54, 109.0], ["M9", 200.54, 110.6], ["M9", 200.54, 112.2], ["M9", 200.54, 137.8], ["M9", 200.54, 139.4], ["M9", 200.54, 141.0], ["M9", 200.54, 142.6], ["M9", 200.54, 144.2], ["M9", 200.54, 145.8], ["M9", 200.54, 147.4], ["M9", 200.54, 149.0], ["M9", 200.54, 150.6], ["M9", 200.54, 152.2], ["M9", 200.54, 177.8], ["M9", 200.54, 179.4], ["M9", 200.54, 181.0], ["M9", 200.54, 182.6], ["M9", 200.54, 184.2], ["M9", 200.54, 185.8], ["M9", 200.54, 187.4], ["M9", 200.54, 189.0], ["M9", 200.54, 190.6], ["M9", 200.54, 192.2], ["M9", 200.54, 217.8], ["M9", 200.54, 219.4], ["M9", 200.54, 221.0], ["M9", 200.54, 222.6], ["M9", 200.54, 224.2], ["M9", 200.54, 225.8], ["M9", 200.54, 227.4], ["M9", 200.54, 229.0], ["M9", 200.54, 230.6], ["M9", 200.54, 232.2], ["M9", 200.54, 257.8], ["M9", 200.54, 259.4], ["M9", 200.54, 261.0], ["M9", 200.54, 262.6], ["M9", 200.54, 264.2], ["M9", 240.54, 17.8], ["M9", 240.54, 19.4], ["M9", 240.54, 21.0], ["M9", 240.54, 22.6], ["M9", 240.54, 24.2], ["M9", 240.54, 25.8], ["M9", 240.54, 27.4], ["M9", 240.54, 29.0], ["M9", 240.54, 30.6], ["M9", 240.54, 32.2], ["M9", 240.54, 57.8], ["M9", 240.54, 59.4], ["M9", 240.54, 61.0], ["M9", 240.54, 62.6], ["M9", 240.54, 64.2], ["M9", 240.54, 65.8], ["M9", 240.54, 67.4], ["M9", 240.54, 69.0], ["M9", 240.54, 70.6], ["M9", 240.54, 72.2], ["M9", 240.54, 97.8], ["M9", 240.54, 99.4], ["M9", 240.54, 101.0], ["M9", 240.54, 102.6], ["M9", 240.54, 104.2], ["M9", 240.54, 105.8], ["M9", 240.54, 107.4], ["M9", 240.54, 109.0], ["M9", 240.54, 110.6], ["M9", 240.54, 112.2], ["M9", 240.54, 137.8], ["M9", 240.54, 139.4], ["M9", 240.54, 141.0], ["M9", 240.54, 142.6], ["M9", 240.54, 144.2], ["M9", 240.54, 145.8], ["M9", 240.54, 147.4], ["M9", 240.54, 149.0], ["M9", 240.54, 150.6], ["M9", 240.54, 152.2], ["M9", 240.54, 177.8], ["M9", 240.54, 179.4], ["M9", 240.54, 181.0], ["M9", 240.54, 182.6], ["M9", 240.54, 184.2], ["M9", 240.54, 185.8], ["M9", 240.54, 187.4], ["M9", 240.54, 189.0], ["M9", 240.54, 190.6], ["M9", 240.54, 192.2], ["M9", 240.54, 217.8], ["M9", 240.54, 219.4], ["M9", 240.54, 221.0], ["M9", 240.54, 222.6], ["M9", 240.54, 224.2], ["M9", 240.54, 225.8], ["M9", 240.54, 227.4], ["M9", 240.54, 229.0], ["M9", 240.54, 230.6], ["M9", 240.54, 232.2], ["M9", 240.54, 257.8], ["M9", 240.54, 259.4], ["M9", 240.54, 261.0], ["M9", 240.54, 262.6], ["M9", 240.54, 264.2], ["M9", 280.54, 17.8], ["M9", 280.54, 19.4], ["M9", 280.54, 21.0], ["M9", 280.54, 22.6], ["M9", 280.54, 24.2], ["M9", 280.54, 25.8], ["M9", 280.54, 27.4], ["M9", 280.54, 29.0], ["M9", 280.54, 30.6], ["M9", 280.54, 32.2], ["M9", 280.54, 57.8], ["M9", 280.54, 59.4], ["M9", 280.54, 61.0], ["M9", 280.54, 62.6], ["M9", 280.54, 64.2], ["M9", 280.54, 65.8], ["M9", 280.54, 67.4], ["M9", 280.54, 69.0], ["M9", 280.54, 70.6], ["M9", 280.54, 72.2], ["M9", 280.54, 97.8], ["M9", 280.54, 99.4], ["M9", 280.54, 101.0], ["M9", 280.54, 102.6], ["M9", 280.54, 104.2], ["M9", 280.54, 105.8], ["M9", 280.54, 107.4], ["M9", 280.54, 109.0], ["M9", 280.54, 110.6], ["M9", 280.54, 112.2], ["M9", 280.54, 137.8], ["M9", 280.54, 139.4], ["M9", 280.54, 141.0], ["M9", 280.54, 142.6], ["M9", 280.54, 144.2], ["M9", 280.54, 145.8], ["M9", 280.54, 147.4], ["M9", 280.54, 149.0], ["M9", 280.54, 150.6], ["M9", 280.54, 152.2], ["M9", 280.54, 177.8], ["M9", 280.54, 179.4], ["M9", 280.54, 181.0], ["M9", 280.54, 182.6], ["M9", 280.54, 184.2], ["M9", 280.54, 185.8], ["M9", 280.54, 187.4], ["M9", 280.54, 189.0], ["M9", 280.54, 190.6], ["M9", 280.54, 192.2], ["M9", 280.54, 217.8], ["M9", 280.54, 219.4], ["M9", 280.54, 221.0], ["M9", 280.54, 222.6], ["M9", 280.54, 224.2], ["M9", 280.54, 225.8], ["M9", 280.54, 227.4], ["M9", 280.54, 229.0], ["M9", 280.54, 230.6], ["M9", 280.54, 232.2], ["M9", 280.54, 257.8], ["M9", 280.54, 259.4], ["M9", 280.54, 261.0], ["M9", 280.54, 262.6], ["M9", 280.54, 264.2], ["M9", 320.54, 17.8], ["M9", 320.54, 19.4], ["M9", 320.54, 21.0], ["M9", 320.54, 22.6], ["M9", 320.54, 24.2], ["M9", 320.54, 25.8], ["M9", 320.54, 27.4], ["M9", 320.54, 29.0], ["M9", 320.54, 30.6], ["M9", 320.54, 32.2], ["M9", 320.54, 57.8], ["M9", 320.54, 59.4], ["M9", 320.54, 61.0], ["M9", 320.54, 62.6], ["M9", 320.54, 64.2], ["M9", 320.54, 65.8], ["M9", 320.54, 67.4], ["M9", 320.54, 69.0], ["M9", 320.54, 70.6], ["M9", 320.54, 72.2], ["M9", 320.54, 97.8], ["M9", 320.54, 99.4], ["M9", 320.54, 101.0], ["M9", 320.54, 102.6], ["M9", 320.54, 104.2], ["M9", 320.54, 105.8], ["M9", 320.54, 107.4], ["M9", 320.54, 109.0], ["M9", 320.54, 110.6], ["M9", 320.54, 112.2], ["M9", 320.54, 137.8], ["M9", 320.54, 139.4], ["M9", 320.54, 141.0], ["M9", 320.54, 142.6], ["M9", 320.54, 144.2], ["M9", 320.54, 145.8], ["M9", 320.54, 147.4], ["M9", 320.54, 149.0], ["M9", 320.54, 150.6], ["M9", 320.54, 152.2], ["M9", 320.54, 177.8], ["M9", 320.54, 179.4], ["M9", 320.54, 181.0], ["M9", 320.54, 182.6], ["M9", 320.54, 184.2], ["M9", 320.54, 185.8], ["M9", 320.54, 187.4], ["M9", 320.54, 189.0], ["M9", 320.54, 190.6], ["M9", 320.54, 192.2], ["M9", 320.54, 217.8], ["M9", 320.54, 219.4], ["M9", 320.54, 221.0], ["M9", 320.54, 222.6], ["M9", 320.54, 224.2], ["M9", 320.54, 225.8], ["M9", 320.54, 227.4], ["M9", 320.54, 229.0], ["M9", 320.54, 230.6], ["M9", 320.54, 232.2], ["M9", 320.54, 257.8], ["M9", 320.54, 259.4], ["M9", 320.54, 261.0], ["M9", 320.54, 262.6], ["M9", 320.54, 264.2], ["M9", 360.54, 17.8], ["M9", 360.54, 19.4], ["M9", 360.54, 21.0], ["M9", 360.54, 22.6], ["M9", 360.54, 24.2], ["M9", 360.54, 25.8], ["M9", 360.54, 27.4], ["M9", 360.54, 29.0], ["M9", 360.54, 30.6], ["M9", 360.54, 32.2], ["M9", 360.54, 57.8], ["M9", 360.54, 59.4], ["M9", 360.54, 61.0], ["M9", 360.54, 62.6], ["M9", 360.54, 64.2], ["M9", 360.54, 65.8], ["M9", 360.54, 67.4], ["M9", 360.54, 69.0], ["M9", 360.54, 70.6], ["M9", 360.54, 72.2], ["M9", 360.54, 97.8], ["M9", 360.54, 99.4], ["M9", 360.54, 101.0], ["M9", 360.54, 102.6], ["M9", 360.54, 104.2], ["M9", 360.54, 105.8], ["M9", 360.54, 107.4], ["M9", 360.54, 109.0], ["M9", 360.54, 110.6], ["M9", 360.54, 112.2], ["M9", 360.54, 137.8], ["M9", 360.54, 139.4], ["M9", 360.54, 141.0], ["M9", 360.54, 142.6], ["M9", 360.54, 144.2], ["M9", 360.54, 145.8], ["M9", 360.54, 147.4], ["M9", 360.54, 149.0], ["M9", 360.54, 150.6], ["M9", 360.54, 152.2], ["M9", 360.54, 177.8], ["M9", 360.54, 179.4], ["M9", 360.54, 181.0], ["M9", 360.54, 182.6], ["M9", 360.54, 184.2], ["M9", 360.54, 185.8], ["M9", 360.54, 187.4], ["M9", 360.54, 189.0], ["M9", 360.54, 190.6], ["M9", 360.54, 192.2], ["M9", 360.54, 217.8], ["M9", 360.54, 219.4], ["M9", 360.54, 221.0], ["M9", 360.54, 222.6], ["M9", 360.54, 224.2], ["M9", 360.54, 225.8], ["M9", 360.54, 227.4], ["M9", 360.54, 229.0], ["M9", 360.54, 230.6], ["M9", 360.54, 232.2], ["M9", 360.54, 257.8], ["M9", 360.54, 259.4], ["M9", 360.54, 261.0], ["M9", 360.54, 262.6], ["M9", 360.54, 264.2], ["M9", 400.54, 17.8], ["M9", 400.54, 19.4], ["M9", 400.54, 21.0], ["M9", 400.54, 22.6], ["M9", 400.54, 24.2], ["M9", 400.54, 25.8], ["M9", 400.54, 27.4], ["M9", 400.54, 29.0], ["M9", 400.54, 30.6], ["M9", 400.54, 32.2], ["M9", 400.54, 57.8], ["M9", 400.54, 59.4], ["M9", 400.54, 61.0], ["M9", 400.54, 62.6], ["M9", 400.54, 64.2], ["M9", 400.54, 65.8], ["M9", 400.54, 67.4], ["M9", 400.54, 69.0], ["M9", 400.54, 70.6], ["M9", 400.54, 72.2], ["M9", 400.54, 97.8], ["M9", 400.54, 99.4], ["M9", 400.54, 101.0], ["M9", 400.54, 102.6], ["M9", 400.54, 104.2], ["M9", 400.54, 105.8], ["M9", 400.54, 107.4], ["M9", 400.54, 109.0], ["M9", 400.54, 110.6], ["M9", 400.54, 112.2], ["M9", 400.54, 137.8], ["M9", 400.54, 139.4], ["M9", 400.54, 141.0], ["M9", 400.54, 142.6], ["M9", 400.54, 144.2], ["M9", 400.54, 145.8], ["M9", 400.54, 147.4], ["M9", 400.54, 149.0], ["M9", 400.54, 150.6], ["M9", 400.54, 152.2], ["M9", 400.54, 177.8], ["M9", 400.54, 179.4], ["M9", 400.54, 181.0], ["M9", 400.54, 182.6], ["M9", 400.54, 184.2], ["M9", 400.54, 185.8], ["M9", 400.54, 187.4], ["M9", 400.54, 189.0], ["M9", 400.54, 190.6], ["M9", 400.54, 192.2], ["M9", 400.54, 217.8], ["M9", 400.54, 219.4], ["M9", 400.54, 221.0], ["M9", 400.54, 222.6], ["M9", 400.54, 224.2], ["M9", 400.54, 225.8], ["M9", 400.54, 227.4], ["M9", 400.54, 229.0], ["M9", 400.54, 230.6], ["M9", 400.54, 232.2], ["M9", 400.54, 257.8], ["M9", 400.54, 259.4], ["M9", 400.54, 261.0], ["M9", 400.54, 262.6], ["M9", 400.54, 264.2]]
# 70 bumps
sources.VSS = [["M9", 50.54, 2.6], ["M9", 50.54, 4.2], ["M9", 50.54, 5.8], ["M9", 50.54, 7.4], ["M9", 50.54, 9.0], ["M9", 50.54, 10.6], ["M9", 50.54, 12.2], ["M9", 50.54, 37.8], ["M9", 50.54, 39.4], ["M9", 50.54, 41.0], ["M9", 50.54, 42.6], ["M9", 50.54, 44.2], ["M9", 50.54, 45.8], ["M9", 50.54, 47.4], ["M9", 50.54, 49.0], ["M9", 50.54, 50.6], ["M9", 50.54, 52.2], ["M9", 50.54, 77.8], ["M9", 50.54, 79.4], ["M9", 50.54, 81.0], ["M9", 50.54, 82.6], ["M9", 50.54, 84.2], ["M9", 50.54, 85.8], ["M9", 50.54, 87.4], ["M9", 50.54, 89.0], ["M9", 50.54, 90.6], ["M9", 50.54, 92.2], ["M9", 50.54, 117.8], ["M9", 50.54, 119.4], ["M9", 50.54, 121.0], ["M9", 50.54, 122.6], ["M9", 50.54, 124.2], ["M9", 50.54, 125.8], ["M9", 50.54, 127.4], ["M9", 50.54, 129.0], ["M9", 50.54, 130.6], ["M9", 50.54, 132.2], ["M9", 50.54, 157.8], ["M9", 50.54, 159.4], ["M9", 50.54, 161.0], ["M9", 50.54, 162.6], ["M9", 50.54, 164.2], ["M9", 50.54, 165.8], ["M9", 50.54, 167.4], ["M9", 50.54, 169.0], ["M9", 50.54, 170.6], ["M9", 50.54, 172.2], ["M9", 50.54, 197.8], ["M9", 50.54, 199.4], ["M9", 50.54, 201.0], ["M9", 50.54, 202.6], ["M9", 50.54, 204.2], ["M9", 50.54, 205.8], ["M9", 50.54, 207.4], ["M9", 50.54, 209.0], ["M9", 50.54, 210.6], ["M9", 50.54, 212.2], ["M9", 50.54, 237.8], ["M9", 50.54, 239.4], ["M9", 50.54, 241.0], ["M9", 50.54, 242.6], ["M9", 50.54, 244.2], ["M9", 50.54, 245.8], ["M9", 50.54, 247.4], ["M9", 50.54, 249.0], ["M9", 50.54, 250.6], ["M9", 50.54, 252.2], ["M9", 90.54, 2.6], ["M9", 90.54, 4.2], ["M9", 90.54, 5.8], ["M9", 90.54, 7.4], ["M9", 90.54, 9.0], ["M9", 90.54, 10.6], ["M9", 90.54, 12.2], ["M9", 90.54, 37.8], ["M9", 90.54, 39.4], ["M9", 90.54, 41.0], ["M9", 90.54, 42.6], ["M9", 90.54, 44.2], ["M9", 90.54, 45.8], ["M9", 90.54, 47.4], ["M9", 90.54, 49.0], ["M9", 90.54, 50.6], ["M9", 90.54, 52.2], ["M9", 90.54, 77.8], ["M9", 90.54, 79.4], ["M9", 90.54, 81.0], ["M9", 90.54, 82.6], ["M9", 90.54, 84.2], ["M9", 90.54, 85.8], ["M9", 90.54, 87.4], ["M9", 90.54, 89.0], ["M9", 90.54, 90.6], ["M9", 90.54, 92.2], ["M9", 90.54, 117.8], ["M9", 90.54, 119.4], ["M9", 90.54, 121.0], ["M9", 90.54, 122.6], ["M9", 90.54, 124.2], ["M9", 90.54, 125.8], ["M9", 90.54, 127.4], ["M9", 90.54, 129.0], ["M9", 90.54, 130.6], ["M9", 90.54, 132.2], ["M9", 90.54, 157.8], ["M9", 90.54, 159.4], ["M9", 90.54, 161.0], ["M9", 90.54, 162.6], ["M9", 90.54, 164.2], ["M9", 90.54, 165.8], ["M9", 90.54, 167.4], ["M9", 90.54, 169.0], ["M9", 90.54, 170.6], ["M9", 90.54, 172.2], ["M9", 90.54, 197.8], ["M9", 90.54, 199.4], ["M9", 90.54, 201.0], ["M9", 90.54, 202.6], ["M9", 90.54, 204.2], ["M9", 90.54, 205.8], ["M9", 90.54, 207.4], ["M9", 90.54, 209.0], ["M9", 90.54, 210.6], ["M9", 90.54, 212.2], ["M9", 90.54, 237.8], ["M9", 90.54, 239.4], ["M9", 90.54, 241.0], ["M9", 90.54, 242.6], ["M9", 90.54, 244.2], ["M9", 90.54, 245.8], ["M9", 90.54, 247.4], ["M9", 90.54, 249.0], ["M9", 90.54, 250.6], ["M9", 90.54, 252.2], ["M9", 130.54, 2.6], ["M9", 130.54, 4.2], ["M9", 130.54, 5.8], ["M9", 130.54, 7.4], ["M9", 130.54, 9.0], ["M9", 130.54, 10.6], ["M9", 130.54, 12.2], ["M9", 130.54, 37.8], ["M9", 130.54, 39.4], ["M9", 130.54, 41.0], ["M9", 130.54, 42.6], ["M9", 130.54, 44.2], ["M9", 130.54, 45.8], ["M9", 130.54, 47.4], ["M9", 130.54, 49.0], ["M9", 130.54, 50.6], ["M9", 130.54, 52.2], ["M9", 130.54, 77.8], ["M9", 130.54, 79.4], ["M9", 130.54, 81.0], ["M9", 130.54, 82.6], ["M9", 130.54, 84.2], ["M9", 130.54, 85.8], ["M9", 130.54, 87.4], ["M9", 130.54, 89.0], ["M9", 130.54, 90.6], ["M9", 130.54, 92.2], ["M9", 130.54, 117.8], ["M9", 130.54, 119.4], ["M9", 130.54, 121.0], ["M9", 130.54, 122.6], ["M9", 130.54, 124.2], ["M9", 130.54, 125.8], ["M9", 130.54, 127.4], ["M9", 130.54, 129.0], ["M9", 130.54, 130.6], ["M9", 130.54, 132.2], ["M9", 130.54, 157.8], ["M9", 130.54, 159.4], ["M9", 130.54, 161.0], ["M9", 130.54, 162.6], ["M9", 130.54, 164.2], ["M9", 130.54, 165.8], ["M9", 130.54, 167.4], ["M9", 130.54, 169.0], ["M9", 130.54, 170.6], ["M9", 130.54, 172.2], ["M9", 130.54, 197.8], ["M9", 130.54, 199.4], ["M9", 130.54, 201.0], ["M9", 130.54, 202.6], ["M9", 130.54, 204.2], ["M9", 130.54, 205.8], ["M9", 130.54, 207.4], ["M9", 130.54, 209.0], ["M9", 130.54, 210.6], ["M9", 130.54, 212.2], ["M9", 130.54, 237.8], ["M9", 130.54, 239.4], ["M9", 130.54, 241.0], ["M9", 130.54, 242.6], ["M9", 130.54, 244.2], ["M9", 130.54, 245.8], ["M9", 130.54, 247.4], ["M9", 130.54, 249.0], ["M9", 130.54, 250.6], ["M9", 130.54, 252.2], ["M9", 170.54, 2.6], ["M9", 170.54, 4.2], ["M9", 170.54, 5.8], ["M9", 170.54, 7.4], ["M9", 170.54, 9.0], ["M9", 170.54, 10.6], ["M9", 170.54, 12.2], ["M9", 170.54, 37.8], ["M9", 170.54, 39.4], ["M9", 170.54, 41.0], ["M9", 170.54, 42.6], ["M9", 170.54, 44.2], ["M9", 170.54, 45.8], ["M9", 170.54, 47.4], ["M9", 170.54, 49.0], ["M9", 170.54, 50.6], ["M9", 170.54, 52.2], ["M9", 170.54, 77.8], ["M9", 170.54, 79.4], ["M9", 170.54, 81.0], ["M9", 170.54, 82.6], ["M9", 170.54, 84.2], ["M9", 170.54, 85.8], ["M9", 170.54, 87.4], ["M9", 170.54, 89.0], ["M9", 170.54, 90.6], ["M9", 170.54, 92.2], ["M9", 170.54, 117.8], ["M9", 170.54, 119.4], ["M9", 170.54, 121.0], ["M9", 170.54, 122.6], ["M9", 170.54, 124.2], ["M9", 170.54, 125.8], ["M9", 170.54, 127.4], ["M9", 170.54, 129.0], ["M9", 170.54, 130.6], ["M9", 170.54, 132.2], ["M9", 170.54, 157.8], ["M9", 170.54, 159.4], ["M9", 170.54, 161.0], ["M9", 170.54, 162.6], ["M9", 170.54, 164.2], ["M9", 170.54, 165.8], ["M9", 170.54, 167.4], ["M9", 170.54, 169.0], ["M9", 170.54, 170.6], ["M9", 170.54, 172.2], ["M9", 170.54, 197.8], ["M9", 170.54, 199.4], ["M9", 170.54, 201.0], ["M9", 170.54, 202.6], ["M9", 170.54, 204.2], ["M9", 170.54, 205.8], ["M9", 170.54, 207.4], ["M9", 170.54, 209.0], ["M9", 170.54, 210.6], ["M9", 170.54, 212.2], ["M9", 170.54, 237.8], ["M9", 170.54, 239.4], ["M9", 170.54, 241.0], ["M9", 170.54, 242.6], ["M9", 170.54, 244.2], ["M9", 170.54, 245.8], ["M9", 170.54, 247.4], ["M9", 170.54, 249.0], ["M9", 170.54, 250.6], ["M9", 170.54, 252.2], ["M9", 210.54, 2.6], ["M9", 210.54, 4.2], ["M9", 210.54, 5.8], ["M9", 210.54, 7.4], ["M9", 210.54, 9.0], ["M9", 210.54, 10.6], ["M9", 210.54, 12.2], ["M9", 210.54, 37.8], ["M9", 210.54, 39.4], ["M9", 210.54, 41.0], ["M9", 210.54, 42.6], ["M9", 210.54, 44.2], ["M9", 210.54, 45.8], ["M9", 210.54, 47.4], ["M9", 210.54, 49.0], ["M9", 210.54, 50.6], ["M9", 210.54, 52.2], ["M9", 210.54, 77.8], ["M9", 210.54, 79.4], ["M9", 210.54, 81.0], ["M9", 210.54, 82.6], ["M9", 210.54, 84.2], ["M9", 210.54, 85.8], ["M9", 210.54, 87.4], ["M9", 210.54, 89.0], ["M9", 210.54, 90.6], ["M9", 210.54, 92.2], ["M9", 210.54, 117.8], ["M9", 210.54, 119.4], ["M9", 210.54, 121.0], ["M9", 210.54, 122.6], ["M9", 210.54, 124.2], ["M9", 210.54, 125.8], ["M9", 210.54, 127.4], ["M9", 210.54, 129.0], ["M9", 210.54, 130.6], ["M9", 210.54, 132.2], ["M9", 210.54, 157.8], ["M9", 210.54, 159.4], ["M9", 210.54, 161.0], ["M9", 210.54, 162.6], ["M9", 210.54, 164.2], ["M9", 210.54, 165.8], ["M9", 210.54, 167.4], ["M9", 210.54, 169.0], ["M9", 210.54, 170.6], ["M9", 210.54, 172.2], ["M9", 210.54, 197.8], ["M9", 210.54, 199.4], ["M9", 210.54, 201.0], ["M9", 210.54, 202.6], ["M9", 210.54, 204.2], ["M9", 210.54, 205.8], ["M9", 210.54, 207.4], ["M9", 210.54, 209.0], ["M9", 210.54, 210.6], ["M9", 210.54, 212.2], ["M9", 210.54, 237.8], ["M9", 210.54, 239.4], ["M9", 210.54, 241.0], ["M9", 210.54, 242.6], ["M9", 210.54, 244.2], ["M9", 210.54, 245.8], ["M9", 210.54, 247.4], ["M9", 210.54, 249.0], ["M9", 210.54, 250.6], ["M9", 210.54, 252.2], ["M9", 250.54, 2.6], ["M9", 250.54, 4.2], ["M9", 250.54, 5.8], ["M9", 250.54, 7.4], ["M9", 250.54, 9.0], ["M9", 250.54, 10.6], ["M9", 250.54, 12.2], ["M9", 250.54, 37.8], ["M9", 250.54, 39.4], ["M9", 250.54, 41.0], ["M9", 250.54, 42.6], ["M9", 250.54, 44.2], ["M9", 250.54, 45.8], ["M9", 250.54, 47.4], ["M9", 250.54, 49.0], ["M9", 250.54, 50.6], ["M9", 250.54, 52.2], ["M9", 250.54, 77.8], ["M9", 250.54, 79.4], ["M9", 250.54, 81.0], ["M9", 250.54, 82.6], ["M9", 250.54, 84.2], ["M9", 250.54, 85.8], ["M9", 250.54, 87.4], ["M9", 250.54, 89.0], ["M9", 250.54, 90.6], ["M9", 250.54, 92.2], ["M9", 250.54, 117.8], ["M9", 250.54, 119.4], ["M9", 250.54, 121.0], ["M9", 250.54, 122.6], ["M9", 250.54, 124.2], ["M9", 250.54, 125.8], ["M9", 250.54, 127.4], ["M9", 250.54, 129.0], ["M9", 250.54, 130.6], ["M9", 250.54, 132.2], ["M9", 250.54, 157.8], ["M9", 250.54, 159.4], ["M9", 250.54, 161.0], ["M9", 250.54, 162.6], ["M9", 250.54, 164.2], ["M9", 250.54, 165.8], ["M9", 250.54, 167.4], ["M9", 250.54, 169.0], ["M9", 250.54, 170.6], ["M9", 250.54, 172.2], ["M9", 250.54, 197.8], ["M9", 250.54, 199.4], ["M9", 250.54, 201.0], ["M9", 250.54, 202.6], ["M9", 250.54, 204.2], ["M9", 250.54, 205.8], ["M9", 250.54, 207.4], ["M9", 250.54, 209.0], ["M9", 250.54, 210.6], ["M9", 250.54, 212.2], ["M9", 250.54, 237.8], ["M9", 250.54, 239.4], ["M9", 250.54, 241.0], ["M9", 250.54, 242.6], ["M9", 250.54, 244.2], ["M9", 250.54, 245.8], ["M9", 250.54, 247.4], ["M9", 250.54, 249.0], ["M9", 250.54, 250.6], ["M9", 250.54, 252.2], ["M9", 290.54, 2.6], ["M9", 290.54, 4.2], ["M9", 290.54, 5.8], ["M9", 290.54, 7.4], ["M9", 290.54, 9.0], ["M9", 290.54, 10.6], ["M9", 290.54, 12.2], ["M9", 290.54, 37.8], ["M9", 290.54, 39.4], ["M9", 290.54, 41.0], ["M9", 290.54, 42.6], ["M9", 290.54, 44.2], ["M9", 290.54, 45.8], ["M9", 290.54, 47.4], ["M9", 290.54, 49.0], ["M9", 290.54, 50.6], ["M9", 290.54, 52.2], ["M9", 290.54, 77.8], ["M9", 290.54, 79.4], ["M9", 290.54, 81.0], ["M9", 290.54, 82.6], ["M9", 290.54, 84.2], ["M9", 290.54, 85.8], ["M9", 290.54, 87.4], ["M9", 290.54, 89.0], ["M9", 290.54, 90.6], ["M9", 290.54, 92.2], ["M9", 290.54, 117.8], ["M9", 290.54, 119.4], ["M9", 290.54, 121.0], ["M9", 290.54, 122.6], ["M9", 290.54, 124.2], ["M9", 290.54, 125.8], ["M9", 290.54, 127.4], ["M9", 290.54, 129.0], ["M9", 290.54, 130.6], ["M9", 290.54, 132.2], ["M9", 290.54, 157.8], ["M9", 290.54, 159.4], ["M9", 290.54, 161.0], ["M9", 290.54, 162.6], ["M9", 290.54, 164.2], ["M9", 290.54, 165.8], ["M9", 290.54, 167.4], ["M9", 290.54, 169.0], ["M9", 290.54, 170.6], ["M9", 290.54, 172.2], ["M9", 290.54, 197.8], ["M9", 290.54, 199.4], ["M9", 290.54, 201.0], ["M9", 290.54, 202.6], ["M9", 290.54, 204.2], ["M9", 290.54, 205.8], ["M9", 290.54, 207.4], ["M9", 290.54, 209.0], ["M9", 290.54, 210.6], ["M9", 290.54, 212.2], ["M9", 290.54, 237.8], ["M9", 290.54, 239.4], ["M9", 290.54, 241.0], ["M9", 290.54, 242.6], ["M9", 290.54, 244.2], ["M9", 290.54, 245.8], ["M9", 290.54, 247.4], ["M9", 290.54, 249.0], ["M9", 290.54, 250.6], ["M9", 290.54, 252.2], ["M9", 330.54, 2.6], ["M9", 330.54, 4.2], ["M9", 330.54, 5.8], ["M9", 330.54, 7.4], ["M9", 330.54, 9.0], ["M9", 330.54, 10.6], ["M9", 330.54, 12.2], ["M9", 330.54, 37.8], ["M9", 330.54, 39.4], ["M9", 330.54, 41.0], ["M9", 330.54, 42.6], ["M9", 330.54, 44.2], ["M9", 330.54, 45.8], ["M9", 330.54, 47.4], ["M9", 330.54, 49.0], ["M9", 330.54, 50.6], ["M9", 330.54, 52.2], ["M9", 330.54, 77.8], ["M9", 330.54, 79.4], ["M9", 330.54, 81.0], ["M9", 330.54, 82.6], ["M9", 330.54, 84.2], ["M9", 330.54, 85.8], ["M9", 330.54, 87.4], ["M9", 330.54, 89.0], ["M9", 330.54, 90.6], ["M9", 330.54, 92.2], ["M9", 330.54, 117.8], ["M9", 330.54, 119.4], ["M9", 330.54, 121.0], ["M9", 330.54, 122.6], ["M9", 330.54, 124.2], ["M9", 330.54, 125.8], ["M9", 330.54, 127.4], ["M9", 330.54, 129.0], ["M9", 330.54, 130.6], ["M9", 330.54, 132.2], ["M9", 330.54, 157.8], ["M9", 330.54, 159.4], ["M9", 330.54, 161.0], ["M9", 330.54, 162.6], ["M9", 330.54, 164.2], ["M9", 330.54, 165.8], ["M9", 330.54, 167.4], ["M9", 330.54, 169.0], ["M9", 330.54, 170.6], ["M9", 330.54, 172.2], ["M9", 330.54, 197.8], ["M9", 330.54, 199.4], ["M9", 330.54, 201.0], ["M9", 330.54, 202.6], ["M9", 330.54, 204.2], ["M9", 330.54, 205.8], ["M9", 330.54, 207.4], ["M9", 330.54, 209.0], ["M9", 330.54, 210.6], ["M9", 330.54, 212.2], ["M9", 330.54, 237.8], ["M9", 330.54, 239.4], ["M9", 330.54, 241.0], ["M9", 330.54, 242.6], ["M9", 330.54, 244.2], ["M9", 330.54, 245.8], ["M9", 330.54, 247.4], ["M9", 330.54, 249.0], ["M9", 330.54, 250.6], ["M9", 330.54, 252.2], ["M9", 370.54, 2.6], ["M9", 370.54, 4.2], ["M9", 370.54, 5.8], ["M9", 370.54, 7.4], ["M9", 370.54, 9.0], ["M9", 370.54, 10.6], ["M9", 370.54, 12.2], ["M9", 370.54, 37.8], ["M9", 370.54, 39.4], ["M9", 370.54, 41.0], ["M9", 370.54, 42.6], ["M9", 370.54, 44.2], ["M9", 370.54, 45.8], ["M9", 370.54, 47.4], ["M9", 370.54, 49.0], ["M9", 370.54, 50.6], ["M9", 370.54, 52.2], ["M9", 370.54, 77.8], ["M9", 370.54, 79.4], ["M9", 370.54, 81.0], ["M9", 370.54, 82.6], ["M9", 370.54, 84.2], ["M9", 370.54, 85.8], ["M9", 370.54, 87.4], ["M9", 370.54, 89.0], ["M9", 370.54, 90.6], ["M9", 370.54, 92.2], ["M9", 370.54, 117.8], ["M9", 370.54, 119.4], ["M9", 370.54, 121.0], ["M9", 370.54, 122.6], ["M9", 370.54, 124.2], ["M9", 370.54, 125.8], ["M9", 370.54, 127.4], ["M9", 370.54, 129.0], ["M9", 370.54, 130.6], ["M9", 370.54, 132.2], ["M9", 370.54, 157.8], ["M9", 370.54, 159.4], ["M9", 370.54, 161.0], ["M9", 370.54, 162.6], ["M9", 370.54, 164.2], ["M9", 370.54, 165.8], ["M9", 370.54, 167.4], ["M9", 370.54, 169.0], ["M9", 370.54, 170.6], ["M9", 370.54, 172.2], ["M9", 370.54, 197.8], ["M9", 370.54, 199.4], ["M9", 370.54, 201.0], ["M9", 370.54, 202.6], ["M9", 370.54, 204.2], ["M9", 370.54, 205.8], ["M9", 370.54, 207.4], ["M9", 370.54, 209.0], ["M9", 370.54, 210.6], ["M9", 370.54, 212.2], ["M9", 370.54, 237.8], ["M9", 370.54, 239.4], ["M9", 370.54, 241.0], ["M9", 370.54, 242.6], ["M9", 370.54, 244.2], ["M9", 370.54, 245.8], ["M9", 370.54, 247.4], ["M9", 370.54, 249.0], ["M9", 370.54, 250.6], ["M9", 370.54, 252.2], ["M9", 410.54, 2.6], ["M9", 410.54, 4.2], ["M9", 410.54, 5.8], ["M9", 410.54, 7.4], ["M9", 410.54, 9.0], ["M9", 410.54, 10.6], ["M9", 410.54, 12.2], ["M9", 410.54, 37.8], ["M9", 410.54, 39.4], ["M9", 410.54, 41.0], ["M9", 410.54, 42.6], ["M9", 410.54, 44.2], ["M9", 410.54, 45.8], ["M9", 410.54, 47.4], ["M9", 410.54, 49.0], ["M9", 410.54, 50.6], ["M9", 410.54, 52.2], ["M9", 410.54, 77.8], ["M9", 410.54, 79.4], ["M9", 410.54, 81.0], ["M9", 410.54, 82.6], ["M9", 410.54, 84.2], ["M9", 410.54, 85.8], ["M9", 410.54, 87.4], ["M9", 410.54, 89.0], ["M9", 410.54, 90.6], ["M9", 410.54, 92.2], ["M9", 410.54, 117.8], ["M9", 410.54, 119.4], ["M9", 410.54, 121.0], ["M9", 410.54, 122.6], ["M9", 410.54, 124.2], ["M9", 410.54, 125.8], ["M9", 410.54, 127.4], ["M9", 410.54, 129.0], ["M9", 410.54, 130.6], ["M9", 410.54, 132.2], ["M9", 410.54, 157.8], ["M9", 410.54, 159.4], ["M9", 410.54, 161.0], ["M9", 410.54, 162.6], ["M9", 410.54, 164.2], ["M9", 410.54, 165.8], ["M9", 410.54, 167.4], ["M9", 410.54, 169.0], ["M9", 410.54, 170.6], ["M9", 410.54, 172.2], ["M9", 410.54, 197.8], ["M9", 410.54, 199.4], ["M9", 410.54, 201.0], ["M9", 410.54, 202.6], ["M9", 410.54, 204.2], ["M9", 410.54, 205.8], ["M9", 410.54, 207.4], ["M9", 410.54, 209.0], ["M9", 410.54, 210.6], ["M9", 410.54, 212.2], ["M9", 410.54, 237.8], ["M9", 410.54, 239.4], ["M9", 410.54, 241.0], ["M9", 410.54, 242.6], ["M9", 410.54, 244.2], ["M9", 410.54, 245.8], ["M9", 410.54, 247.4], ["M9", 410.54, 249.0], ["M9", 410.54, 250.6], ["M9", 410.54, 252.2]]
