# Supply bumps of the top as feed points for the static drop, written by
# scripts/bump_sources.py; do not edit by hand.
include = "signoff/readout_top.limits.toml"

[power]
# 63 bumps
sources.VDD = [["M9", 40.54, 17.8], ["M9", 40.54, 19.4], ["M9", 40.54, 21.0], ["M9", 40.54, 22.6], ["M9", 40.54, 24.2], ["M9", 40.54, 25.8], ["M9", 40.54, 27.4], ["M9", 40.54, 29.0], ["M9", 40.54, 30.6], ["M9", 40.54, 32.2], ["M9", 40.54, 57.8], ["M9", 40.54, 59.4], ["M9", 40.54, 61.0], ["M9", 40.54, 62.6], ["M9", 40.54, 64.2], ["M9", 40.54, 65.8], ["M9", 40.54, 67.4], ["M9", 40.54, 69.0], ["M9", 40.54, 70.6], ["M9", 40.54, 72.2], ["M9", 40.54, 97.8], ["M9", 40.54, 99.4], ["M9", 40.54, 101.0], ["M9", 40.54, 102.6], ["M9", 40.54, 104.2], ["M9", 40.54, 105.8], ["M9", 40.54, 107.4], ["M9", 40.54, 109.0], ["M9", 40.54, 110.6], ["M9", 40.54, 112.2], ["M9", 40.54, 137.8], ["M9", 40.54, 139.4], ["M9", 40.54, 141.0], ["M9", 40.54, 142.6], ["M9", 40.54, 144.2], ["M9", 40.54, 145.8], ["M9", 40.54, 147.4], ["M9", 40.54, 149.0], ["M9", 40.54, 150.6], ["M9", 40.54, 152.2], ["M9", 40.54, 177.8], ["M9", 40.54, 179.4], ["M9", 40.54, 181.0], ["M9", 40.54, 182.6], ["M9", 40.54, 184.2], ["M9", 40.54, 185.8], ["M9", 40.54, 187.4], ["M9", 40.54, 189.0], ["M9", 40.54, 190.6], ["M9", 40.54, 192.2], ["M9", 40.54, 217.8], ["M9", 40.54, 219.4], ["M9", 40.54, 221.0], ["M9", 40.54, 222.6], ["M9", 40.54, 224.2], ["M9", 40.54, 225.8], ["M9", 40.54, 227.4], ["M9", 40.54, 229.0], ["M9", 40.54, 230.6], ["M9", 40.54, 232.2], ["M9", 40.54, 257.8], ["M9", 40.54, 259.4], ["M9", 40.54, 261.0], ["M9", 40.54, 262.6], ["M9", 40.54, 264.2], ["M9", 80.54, 17.8], ["M9", 80.54, 19.4], ["M9", 80.54, 21.0], ["M9", 80.54, 22.6], ["M9", 80.54, 24.2], ["M9", 80.54, 25.8], ["M9", 80.54, 27.4], ["M9", 80.54, 29.0], ["M9", 80.54, 30.6], ["M9", 80.54, 32.2], ["M9", 80.54, 57.8], ["M9", 80.54, 59.4], ["M9", 80.54, 61.0], ["M9", 80.54, 62.6], ["M9", 80.54, 64.2], ["M9", 80.54, 65.8], ["M9", 80.54, 67.4], ["M9", 80.54, 69.0], ["M9", 80.54, 70.6], ["M9", 80.54, 72.2], ["M9", 80.54, 97.8], ["M9", 80.54, 99.4], ["M9", 80.54, 101.0], ["M9", 80.54, 102.6], ["M9", 80.54, 104.2], ["M9", 80.54, 105.8], ["M9", 80.54, 107.4], ["M9", 80.54, 109.0], ["M9", 80.54, 110.6], ["M9", 80.54, 112.2], ["M9", 80.54, 137.8], ["M9", 80.54, 139.4], ["M9", 80.54, 141.0], ["M9", 80.54, 142.6], ["M9", 80.54, 144.2], ["M9", 80.54, 145.8], ["M9", 80.54, 147.4], ["M9", 80.54, 149.0], ["M9", 80.54, 150.6], ["M9", 80.54, 152.2], ["M9", 80.54, 177.8], ["M9", 80.54, 179.4], ["M9", 80.54, 181.0], ["M9", 80.54, 182.6], ["M9", 80.54, 184.2], ["M9", 80.54, 185.8], ["M9", 80.54, 187.4], ["M9", 80.54, 189.0], ["M9", 80.54, 190.6], ["M9", 80.54, 192.2], ["M9", 80.54, 217.8], ["M9", 80.54, 219.4], ["M9", 80.54, 221.0], ["M9", 80.54, 222.6], ["M9", 80.54, 224.2], ["M9", 80.54, 225.8], ["M9", 80.54, 227.4], ["M9", 80.54, 229.0], ["M9", 80.54, 230.6], ["M9", 80.54, 232.2], ["M9", 80.54, 257.8], ["M9", 80.54, 259.4], ["M9", 80.54, 261.0], ["M9", 80.54, 262.6], ["M9", 80.54, 264.2], ["M9", 120.54, 17.8], ["M9", 120.54, 19.4], ["M9", 120.54, 21.0], ["M9", 120.54, 22.6], ["M9", 120.54, 24.2], ["M9", 120.54, 25.8], ["M9", 120.54, 27.4], ["M9", 120.54, 29.0], ["M9", 120.54, 30.6], ["M9", 120.54, 32.2], ["M9", 120.54, 57.8], ["M9", 120.54, 59.4], ["M9", 120.54, 61.0], ["M9", 120.54, 62.6], ["M9", 120.54, 64.2], ["M9", 120.54, 65.8], ["M9", 120.54, 67.4], ["M9", 120.54, 69.0], ["M9", 120.54, 70.6], ["M9", 120.54, 72.2], ["M9", 120.54, 97.8], ["M9", 120.54, 99.4], ["M9", 120.54, 101.0], ["M9", 120.54, 102.6], ["M9", 120.54, 104.2], ["M9", 120.54, 105.8], ["M9", 120.54, 107.4], ["M9", 120.54, 109.0], ["M9", 120.54, 110.6], ["M9", 120.54, 112.2], ["M9", 120.54, 137.8], ["M9", 120.54, 139.4], ["M9", 120.54, 141.0], ["M9", 120.54, 142.6], ["M9", 120.54, 144.2], ["M9", 120.54, 145.8], ["M9", 120.54, 147.4], ["M9", 120.54, 149.0], ["M9", 120.54, 150.6], ["M9", 120.54, 152.2], ["M9", 120.54, 177.8], ["M9", 120.54, 179.4], ["M9", 120.54, 181.0], ["M9", 120.54, 182.6], ["M9", 120.54, 184.2], ["M9", 120.54, 185.8], ["M9", 120.54, 187.4], ["M9", 120.54, 189.0], ["M9", 120.54, 190.6], ["M9", 120.54, 192.2], ["M9", 120.54, 217.8], ["M9", 120.54, 219.4], ["M9", 120.54, 221.0], ["M9", 120.54, 222.6], ["M9", 120.54, 224.2], ["M9", 120.54, 225.8], ["M9", 120.54, 227.4], ["M9", 120.54, 229.0], ["M9", 120.54, 230.6], ["M9", 120.54, 232.2], ["M9", 120.54, 257.8], ["M9", 120.54, 259.4], ["M9", 120.54, 261.0], ["M9", 120.54, 262.6], ["M9", 120.54, 264.2], ["M9", 160.54, 17.8], ["M9", 160.54, 19.4], ["M9", 160.54, 21.0], ["M9", 160.54, 22.6], ["M9", 160.54, 24.2], ["M9", 160.54, 25.8], ["M9", 160.54, 27.4], ["M9", 160.54, 29.0], ["M9", 160.54, 30.6], ["M9", 160.54, 32.2], ["M9", 160.54, 57.8], ["M9", 160.54, 59.4], ["M9", 160.54, 61.0], ["M9", 160.54, 62.6], ["M9", 160.54, 64.2], ["M9", 160.54, 65.8], ["M9", 160.54, 67.4], ["M9", 160.54, 69.0], ["M9", 160.54, 70.6], ["M9", 160.54, 72.2], ["M9", 160.54, 97.8], ["M9", 160.54, 99.4], ["M9", 160.54, 101.0], ["M9", 160.54, 102.6], ["M9", 160.54, 104.2], ["M9", 160.54, 105.8], ["M9", 160.54, 107.4], ["M9", 160.54, 109.0], ["M9", 160.54, 110.6], ["M9", 160.54, 112.2], ["M9", 160.54, 137.8], ["M9", 160.54, 139.4], ["M9", 160.54, 141.0], ["M9", 160.54, 142.6], ["M9", 160.54, 144.2], ["M9", 160.54, 145.8], ["M9", 160.54, 147.4], ["M9", 160.54, 149.0], ["M9", 160.54, 150.6], ["M9", 160.54, 152.2], ["M9", 160.54, 177.8], ["M9", 160.54, 179.4], ["M9", 160.54, 181.0], ["M9", 160.54, 182.6], ["M9", 160.54, 184.2], ["M9", 160.54, 185.8], ["M9", 160.54, 187.4], ["M9", 160.54, 189.0], ["M9", 160.54, 190.6], ["M9", 160.54, 192.2], ["M9", 160.54, 217.8], ["M9", 160.54, 219.4], ["M9", 160.54, 221.0], ["M9", 160.54, 222.6], ["M9", 160.54, 224.2], ["M9", 160.54, 225.8], ["M9", 160.54, 227.4], ["M9", 160.54, 229.0], ["M9", 160.54, 230.6], ["M9", 160.54, 232.2], ["M9", 160.54, 257.8], ["M9", 160.54, 259.4], ["M9", 160.54, 261.0], ["M9", 160.54, 262.6], ["M9", 160.54, 264.2], ["M9", 200.54, 17.8], ["M9", 200.54, 19.4], ["M9", 200.54, 21.0], ["M9", 200.54, 22.6], ["M9", 200.54, 24.2], ["M9", 200.54, 25.8], ["M9", 200.54, 27.4], ["M9", 200.54, 29.0], ["M9", 200.54, 30.6], ["M9", 200.54, 32.2], ["M9", 200.54, 57.8], ["M9", 200.54, 59.4], ["M9", 200.54, 61.0], ["M9", 200.54, 62.6], ["M9", 200.54, 64.2], ["M9", 200.54, 65.8], ["M9", 200.54, 67.4], ["M9", 200.54, 69.0], ["M9", 200.54, 70.6], ["M9", 200.54, 72.2], ["M9", 200.54, 97.8], ["M9", 200.54, 99.4], ["M9", 200.54, 101.0], ["M9", 200.54, 102.6], ["M9", 200.54, 104.2], ["M9", 200.54, 105.8], ["M9", 200.54, 107.4], ["M9", 200.54, 109.0], ["M9", 200.54, 110.6], ["M9", 200.54, 112.2], ["M9", 200.54, 137.8], ["M9", 200.54, 139.4], ["M9", 200.54, 141.0], ["M9", 200.54, 142.6], ["M9", 200.54, 144.2], ["M9", 200.54, 145.8], ["M9", 200.54, 147.4], ["M9", 200.54, 149.0], ["M9", 200.54, 150.6], ["M9", 200.54, 152.2], ["M9", 200.54, 177.8], ["M9", 200.54, 179.4], ["M9", 200.54, 181.0], ["M9", 200.54, 182.6], ["M9", 200.54, 184.2], ["M9", 200.54, 185.8], ["M9", 200.54, 187.4], ["M9", 200.54, 189.0], ["M9", 200.54, 190.6], ["M9", 200.54, 192.2], ["M9", 200.54, 217.8], ["M9", 200.54, 219.4], ["M9", 200.54, 221.0], ["M9", 200.54, 222.6], ["M9", 200.54, 224.2], ["M9", 200.54, 225.8], ["M9", 200.54, 227.4], ["M9", 200.54, 229.0], ["M9", 200.54, 230.6], ["M9", 200.54, 232.2], ["M9", 200.54, 257.8], ["M9", 200.54, 259.4], ["M9", 200.54, 261.0], ["M9", 200.54, 262.6], ["M9", 200.54, 264.2], ["M9", 240.54, 17.8], ["M9", 240.54, 19.4], ["M9", 240.54, 21.0], ["M9", 240.54, 22.6], ["M9", 240.54, 24.2], ["M9", 240.54, 25.8], ["M9", 240.54, 27.4], ["M9", 240.54, 29.0], ["M9", 240.54, 30.6], ["M9", 240.54, 32.2], ["M9", 240.54, 57.8], ["M9", 240.54, 59.4], ["M9", 240.54, 61.0], ["M9", 240.54, 62.6], ["M9", 240.54, 64.2], ["M9", 240.54, 65.8], ["M9", 240.54, 67.4], ["M9", 240.54, 69.0], ["M9", 240.54, 70.6], ["M9", 240.54, 72.2], ["M9", 240.54, 97.8], ["M9", 240.54, 99.4], ["M9", 240.54, 101.0], ["M9", 240.54, 102.6], ["M9", 240.54, 104.2], ["M9", 240.54, 105.8], ["M9", 240.54, 107.4], ["M9", 240.54, 109.0], ["M9", 240.54, 110.6], ["M9", 240.54, 112.2], ["M9", 240.54, 137.8], ["M9", 240.54, 139.4], ["M9", 240.54, 141.0], ["M9", 240.54, 142.6], ["M9", 240.54, 144.2], ["M9", 240.54, 145.8], ["M9", 240.54, 147.4], ["M9", 240.54, 149.0], ["M9", 240.54, 150.6], ["M9", 240.54, 152.2], ["M9", 240.54, 177.8], ["M9", 240.54, 179.4], ["M9", 240.54, 181.0], ["M9", 240.54, 182.6], ["M9", 240.54, 184.2], ["M9", 240.54, 185.8], ["M9", 240.54, 187.4], ["M9", 240.54, 189.0], ["M9", 240.54, 190.6], ["M9", 240.54, 192.2], ["M9", 240.54, 217.8], ["M9", 240.54, 219.4], ["M9", 240.54, 221.0], ["M9", 240.54, 222.6], ["M9", 240.54, 224.2], ["M9", 240.54, 225.8], ["M9", 240.54, 227.4], ["M9", 240.54, 229.0], ["M9", 240.54, 230.6], ["M9", 240.54, 232.2], ["M9", 240.54, 257.8], ["M9", 240.54, 259.4], ["M9", 240.54, 261.0], ["M9", 240.54, 262.6], ["M9", 240.54, 264.2], ["M9", 280.54, 17.8], ["M9", 280.54, 19.4], ["M9", 280.54, 21.0], ["M9", 280.54, 22.6], ["M9", 280.54, 24.2], ["M9", 280.54, 25.8], ["M9", 280.54, 27.4], ["M9", 280.54, 29.0], ["M9", 280.54, 30.6], ["M9", 280.54, 32.2], ["M9", 280.54, 57.8], ["M9", 280.54, 59.4], ["M9", 280.54, 61.0], ["M9", 280.54, 62.6], ["M9", 280.54, 64.2], ["M9", 280.54, 65.8], ["M9", 280.54, 67.4], ["M9", 280.54, 69.0], ["M9", 280.54, 70.6], ["M9", 280.54, 72.2], ["M9", 280.54, 97.8], ["M9", 280.54, 99.4], ["M9", 280.54, 101.0], ["M9", 280.54, 102.6], ["M9", 280.54, 104.2], ["M9", 280.54, 105.8], ["M9", 280.54, 107.4], ["M9", 280.54, 109.0], ["M9", 280.54, 110.6], ["M9", 280.54, 112.2], ["M9", 280.54, 137.8], ["M9", 280.54, 139.4], ["M9", 280.54, 141.0], ["M9", 280.54, 142.6], ["M9", 280.54, 144.2], ["M9", 280.54, 145.8], ["M9", 280.54, 147.4], ["M9", 280.54, 149.0], ["M9", 280.54, 150.6], ["M9", 280.54, 152.2], ["M9", 280.54, 177.8], ["M9", 280.54, 179.4], ["M9", 280.54, 181.0], ["M9", 280.54, 182.6], ["M9", 280.54, 184.2], ["M9", 280.54, 185.8], ["M9", 280.54, 187.4], ["M9", 280.54, 189.0], ["M9", 280.54, 190.6], ["M9", 280.54, 192.2], ["M9", 280.54, 217.8], ["M9", 280.54, 219.4], ["M9", 280.54, 221.0], ["M9", 280.54, 222.6], ["M9", 280.54, 224.2], ["M9", 280.54, 225.8], ["M9", 280.54, 227.4], ["M9", 280.54, 229.0], ["M9", 280.54, 230.6], ["M9", 280.54, 232.2], ["M9", 280.54, 257.8], ["M9", 280.54, 259.4], ["M9", 280.54, 261.0], ["M9", 280.54, 262.6], ["M9", 280.54, 264.2], ["M9", 320.54, 17.8], ["M9", 320.54, 19.4], ["M9", 320.54, 21.0], ["M9", 320.54, 22.6], ["M9", 320.54, 24.2], ["M9", 320.54, 25.8], ["M9", 320.54, 27.4], ["M9", 320.54, 29.0], ["M9", 320.54, 30.6], ["M9", 320.54, 32.2], ["M9", 320.54, 57.8], ["M9", 320.54, 59.4], ["M9", 320.54, 61.0], ["M9", 320.54, 62.6], ["M9", 320.54, 64.2], ["M9", 320.54, 65.8], ["M9", 320.54, 67.4], ["M9", 320.54, 69.0], ["M9", 320.54, 70.6], ["M9", 320.54, 72.2], ["M9", 320.54, 97.8], ["M9", 320.54, 99.4], ["M9", 320.54, 101.0], ["M9", 320.54, 102.6], ["M9", 320.54, 104.2], ["M9", 320.54, 105.8], ["M9", 320.54, 107.4], ["M9", 320.54, 109.0], ["M9", 320.54, 110.6], ["M9", 320.54, 112.2], ["M9", 320.54, 137.8], ["M9", 320.54, 139.4], ["M9", 320.54, 141.0], ["M9", 320.54, 142.6], ["M9", 320.54, 144.2], ["M9", 320.54, 145.8], ["M9", 320.54, 147.4], ["M9", 320.54, 149.0], ["M9", 320.54, 150.6], ["M9", 320.54, 152.2], ["M9", 320.54, 177.8], ["M9", 320.54, 179.4], ["M9", 320.54, 181.0], ["M9", 320.54, 182.6], ["M9", 320.54, 184.2], ["M9", 320.54, 185.8], ["M9", 320.54, 187.4], ["M9", 320.54, 189.0], ["M9", 320.54, 190.6], ["M9", 320.54, 192.2], ["M9", 320.54, 217.8], ["M9", 320.54, 219.4], ["M9", 320.54, 221.0], ["M9", 320.54, 222.6], ["M9", 320.54, 224.2], ["M9", 320.54, 225.8], ["M9", 320.54, 227.4], ["M9", 320.54, 229.0], ["M9", 320.54, 230.6], ["M9", 320.54, 232.2], ["M9", 320.54, 257.8], ["M9", 320.54, 259.4], ["M9", 320.54, 261.0], ["M9", 320.54, 262.6], ["M9", 320.54, 264.2], ["M9", 360.54, 17.8], ["M9", 360.54, 19.4], ["M9", 360.54, 21.0], ["M9", 360.54, 22.6], ["M9", 360.54, 24.2], ["M9", 360.54, 25.8], ["M9", 360.54, 27.4], ["M9", 360.54, 29.0], ["M9", 360.54, 30.6], ["M9", 360.54, 32.2], ["M9", 360.54, 57.8], ["M9", 360.54, 59.4], ["M9", 360.54, 61.0], ["M9", 360.54, 62.6], ["M9", 360.54, 64.2], ["M9", 360.54, 65.8], ["M9", 360.54, 67.4], ["M9", 360.54, 69.0], ["M9", 360.54, 70.6], ["M9", 360.54, 72.2], ["M9", 360.54, 97.8], ["M9", 360.54, 99.4], ["M9", 360.54, 101.0], ["M9", 360.54, 102.6], ["M9", 360.54, 104.2], ["M9", 360.54, 105.8], ["M9", 360.54, 107.4], ["M9", 360.54, 109.0], ["M9", 360.54, 110.6], ["M9", 360.54, 112.2], ["M9", 360.54, 137.8], ["M9", 360.54, 139.4], ["M9", 360.54, 141.0], ["M9", 360.54, 142.6], ["M9", 360.54, 144.2], ["M9", 360.54, 145.8], ["M9", 360.54, 147.4], ["M9", 360.54, 149.0], ["M9", 360.54, 150.6], ["M9", 360.54, 152.2], ["M9", 360.54, 177.8], ["M9", 360.54, 179.4], ["M9", 360.54, 181.0], ["M9", 360.54, 182.6], ["M9", 360.54, 184.2], ["M9", 360.54, 185.8], ["M9", 360.54, 187.4], ["M9", 360.54, 189.0], ["M9", 360.54, 190.6], ["M9", 360.54, 192.2], ["M9", 360.54, 217.8], ["M9", 360.54, 219.4], ["M9", 360.54, 221.0], ["M9", 360.54, 222.6], ["M9", 360.54, 224.2], ["M9", 360.54, 225.8], ["M9", 360.54, 227.4], ["M9", 360.54, 229.0], ["M9", 360.54, 230.6], ["M9", 360.54, 232.2], ["M9", 360.54, 257.8], ["M9", 360.54, 259.4], ["M9", 360.54, 261.0], ["M9", 360.54, 262.6], ["M9", 360.54, 264.2]]
# 63 bumps
sources.VSS = [["M9", 30.54, 2.6], ["M9", 30.54, 4.2], ["M9", 30.54, 5.8], ["M9", 30.54, 7.4], ["M9", 30.54, 9.0], ["M9", 30.54, 10.6], ["M9", 30.54, 12.2], ["M9", 30.54, 37.8], ["M9", 30.54, 39.4], ["M9", 30.54, 41.0], ["M9", 30.54, 42.6], ["M9", 30.54, 44.2], ["M9", 30.54, 45.8], ["M9", 30.54, 47.4], ["M9", 30.54, 49.0], ["M9", 30.54, 50.6], ["M9", 30.54, 52.2], ["M9", 30.54, 77.8], ["M9", 30.54, 79.4], ["M9", 30.54, 81.0], ["M9", 30.54, 82.6], ["M9", 30.54, 84.2], ["M9", 30.54, 85.8], ["M9", 30.54, 87.4], ["M9", 30.54, 89.0], ["M9", 30.54, 90.6], ["M9", 30.54, 92.2], ["M9", 30.54, 117.8], ["M9", 30.54, 119.4], ["M9", 30.54, 121.0], ["M9", 30.54, 122.6], ["M9", 30.54, 124.2], ["M9", 30.54, 125.8], ["M9", 30.54, 127.4], ["M9", 30.54, 129.0], ["M9", 30.54, 130.6], ["M9", 30.54, 132.2], ["M9", 30.54, 157.8], ["M9", 30.54, 159.4], ["M9", 30.54, 161.0], ["M9", 30.54, 162.6], ["M9", 30.54, 164.2], ["M9", 30.54, 165.8], ["M9", 30.54, 167.4], ["M9", 30.54, 169.0], ["M9", 30.54, 170.6], ["M9", 30.54, 172.2], ["M9", 30.54, 197.8], ["M9", 30.54, 199.4], ["M9", 30.54, 201.0], ["M9", 30.54, 202.6], ["M9", 30.54, 204.2], ["M9", 30.54, 205.8], ["M9", 30.54, 207.4], ["M9", 30.54, 209.0], ["M9", 30.54, 210.6], ["M9", 30.54, 212.2], ["M9", 30.54, 237.8], ["M9", 30.54, 239.4], ["M9", 30.54, 241.0], ["M9", 30.54, 242.6], ["M9", 30.54, 244.2], ["M9", 30.54, 245.8], ["M9", 30.54, 247.4], ["M9", 30.54, 249.0], ["M9", 30.54, 250.6], ["M9", 30.54, 252.2], ["M9", 70.54, 2.6], ["M9", 70.54, 4.2], ["M9", 70.54, 5.8], ["M9", 70.54, 7.4], ["M9", 70.54, 9.0], ["M9", 70.54, 10.6], ["M9", 70.54, 12.2], ["M9", 70.54, 37.8], ["M9", 70.54, 39.4], ["M9", 70.54, 41.0], ["M9", 70.54, 42.6], ["M9", 70.54, 44.2], ["M9", 70.54, 45.8], ["M9", 70.54, 47.4], ["M9", 70.54, 49.0], ["M9", 70.54, 50.6], ["M9", 70.54, 52.2], ["M9", 70.54, 77.8], ["M9", 70.54, 79.4], ["M9", 70.54, 81.0], ["M9", 70.54, 82.6], ["M9", 70.54, 84.2], ["M9", 70.54, 85.8], ["M9", 70.54, 87.4], ["M9", 70.54, 89.0], ["M9", 70.54, 90.6], ["M9", 70.54, 92.2], ["M9", 70.54, 117.8], ["M9", 70.54, 119.4], ["M9", 70.54, 121.0], ["M9", 70.54, 122.6], ["M9", 70.54, 124.2], ["M9", 70.54, 125.8], ["M9", 70.54, 127.4], ["M9", 70.54, 129.0], ["M9", 70.54, 130.6], ["M9", 70.54, 132.2], ["M9", 70.54, 157.8], ["M9", 70.54, 159.4], ["M9", 70.54, 161.0], ["M9", 70.54, 162.6], ["M9", 70.54, 164.2], ["M9", 70.54, 165.8], ["M9", 70.54, 167.4], ["M9", 70.54, 169.0], ["M9", 70.54, 170.6], ["M9", 70.54, 172.2], ["M9", 70.54, 197.8], ["M9", 70.54, 199.4], ["M9", 70.54, 201.0], ["M9", 70.54, 202.6], ["M9", 70.54, 204.2], ["M9", 70.54, 205.8], ["M9", 70.54, 207.4], ["M9", 70.54, 209.0], ["M9", 70.54, 210.6], ["M9", 70.54, 212.2], ["M9", 70.54, 237.8], ["M9", 70.54, 239.4], ["M9", 70.54, 241.0], ["M9", 70.54, 242.6], ["M9", 70.54, 244.2], ["M9", 70.54, 245.8], ["M9", 70.54, 247.4], ["M9", 70.54, 249.0], ["M9", 70.54, 250.6], ["M9", 70.54, 252.2], ["M9", 110.54, 2.6], ["M9", 110.54, 4.2], ["M9", 110.54, 5.8], ["M9", 110.54, 7.4], ["M9", 110.54, 9.0], ["M9", 110.54, 10.6], ["M9", 110.54, 12.2], ["M9", 110.54, 37.8], ["M9", 110.54, 39.4], ["M9", 110.54, 41.0], ["M9", 110.54, 42.6], ["M9", 110.54, 44.2], ["M9", 110.54, 45.8], ["M9", 110.54, 47.4], ["M9", 110.54, 49.0], ["M9", 110.54, 50.6], ["M9", 110.54, 52.2], ["M9", 110.54, 77.8], ["M9", 110.54, 79.4], ["M9", 110.54, 81.0], ["M9", 110.54, 82.6], ["M9", 110.54, 84.2], ["M9", 110.54, 85.8], ["M9", 110.54, 87.4], ["M9", 110.54, 89.0], ["M9", 110.54, 90.6], ["M9", 110.54, 92.2], ["M9", 110.54, 117.8], ["M9", 110.54, 119.4], ["M9", 110.54, 121.0], ["M9", 110.54, 122.6], ["M9", 110.54, 124.2], ["M9", 110.54, 125.8], ["M9", 110.54, 127.4], ["M9", 110.54, 129.0], ["M9", 110.54, 130.6], ["M9", 110.54, 132.2], ["M9", 110.54, 157.8], ["M9", 110.54, 159.4], ["M9", 110.54, 161.0], ["M9", 110.54, 162.6], ["M9", 110.54, 164.2], ["M9", 110.54, 165.8], ["M9", 110.54, 167.4], ["M9", 110.54, 169.0], ["M9", 110.54, 170.6], ["M9", 110.54, 172.2], ["M9", 110.54, 197.8], ["M9", 110.54, 199.4], ["M9", 110.54, 201.0], ["M9", 110.54, 202.6], ["M9", 110.54, 204.2], ["M9", 110.54, 205.8], ["M9", 110.54, 207.4], ["M9", 110.54, 209.0], ["M9", 110.54, 210.6], ["M9", 110.54, 212.2], ["M9", 110.54, 237.8], ["M9", 110.54, 239.4], ["M9", 110.54, 241.0], ["M9", 110.54, 242.6], ["M9", 110.54, 244.2], ["M9", 110.54, 245.8], ["M9", 110.54, 247.4], ["M9", 110.54, 249.0], ["M9", 110.54, 250.6], ["M9", 110.54, 252.2], ["M9", 150.54, 2.6], ["M9", 150.54, 4.2], ["M9", 150.54, 5.8], ["M9", 150.54, 7.4], ["M9", 150.54, 9.0], ["M9", 150.54, 10.6], ["M9", 150.54, 12.2], ["M9", 150.54, 37.8], ["M9", 150.54, 39.4], ["M9", 150.54, 41.0], ["M9", 150.54, 42.6], ["M9", 150.54, 44.2], ["M9", 150.54, 45.8], ["M9", 150.54, 47.4], ["M9", 150.54, 49.0], ["M9", 150.54, 50.6], ["M9", 150.54, 52.2], ["M9", 150.54, 77.8], ["M9", 150.54, 79.4], ["M9", 150.54, 81.0], ["M9", 150.54, 82.6], ["M9", 150.54, 84.2], ["M9", 150.54, 85.8], ["M9", 150.54, 87.4], ["M9", 150.54, 89.0], ["M9", 150.54, 90.6], ["M9", 150.54, 92.2], ["M9", 150.54, 117.8], ["M9", 150.54, 119.4], ["M9", 150.54, 121.0], ["M9", 150.54, 122.6], ["M9", 150.54, 124.2], ["M9", 150.54, 125.8], ["M9", 150.54, 127.4], ["M9", 150.54, 129.0], ["M9", 150.54, 130.6], ["M9", 150.54, 132.2], ["M9", 150.54, 157.8], ["M9", 150.54, 159.4], ["M9", 150.54, 161.0], ["M9", 150.54, 162.6], ["M9", 150.54, 164.2], ["M9", 150.54, 165.8], ["M9", 150.54, 167.4], ["M9", 150.54, 169.0], ["M9", 150.54, 170.6], ["M9", 150.54, 172.2], ["M9", 150.54, 197.8], ["M9", 150.54, 199.4], ["M9", 150.54, 201.0], ["M9", 150.54, 202.6], ["M9", 150.54, 204.2], ["M9", 150.54, 205.8], ["M9", 150.54, 207.4], ["M9", 150.54, 209.0], ["M9", 150.54, 210.6], ["M9", 150.54, 212.2], ["M9", 150.54, 237.8], ["M9", 150.54, 239.4], ["M9", 150.54, 241.0], ["M9", 150.54, 242.6], ["M9", 150.54, 244.2], ["M9", 150.54, 245.8], ["M9", 150.54, 247.4], ["M9", 150.54, 249.0], ["M9", 150.54, 250.6], ["M9", 150.54, 252.2], ["M9", 190.54, 2.6], ["M9", 190.54, 4.2], ["M9", 190.54, 5.8], ["M9", 190.54, 7.4], ["M9", 190.54, 9.0], ["M9", 190.54, 10.6], ["M9", 190.54, 12.2], ["M9", 190.54, 37.8], ["M9", 190.54, 39.4], ["M9", 190.54, 41.0], ["M9", 190.54, 42.6], ["M9", 190.54, 44.2], ["M9", 190.54, 45.8], ["M9", 190.54, 47.4], ["M9", 190.54, 49.0], ["M9", 190.54, 50.6], ["M9", 190.54, 52.2], ["M9", 190.54, 77.8], ["M9", 190.54, 79.4], ["M9", 190.54, 81.0], ["M9", 190.54, 82.6], ["M9", 190.54, 84.2], ["M9", 190.54, 85.8], ["M9", 190.54, 87.4], ["M9", 190.54, 89.0], ["M9", 190.54, 90.6], ["M9", 190.54, 92.2], ["M9", 190.54, 117.8], ["M9", 190.54, 119.4], ["M9", 190.54, 121.0], ["M9", 190.54, 122.6], ["M9", 190.54, 124.2], ["M9", 190.54, 125.8], ["M9", 190.54, 127.4], ["M9", 190.54, 129.0], ["M9", 190.54, 130.6], ["M9", 190.54, 132.2], ["M9", 190.54, 157.8], ["M9", 190.54, 159.4], ["M9", 190.54, 161.0], ["M9", 190.54, 162.6], ["M9", 190.54, 164.2], ["M9", 190.54, 165.8], ["M9", 190.54, 167.4], ["M9", 190.54, 169.0], ["M9", 190.54, 170.6], ["M9", 190.54, 172.2], ["M9", 190.54, 197.8], ["M9", 190.54, 199.4], ["M9", 190.54, 201.0], ["M9", 190.54, 202.6], ["M9", 190.54, 204.2], ["M9", 190.54, 205.8], ["M9", 190.54, 207.4], ["M9", 190.54, 209.0], ["M9", 190.54, 210.6], ["M9", 190.54, 212.2], ["M9", 190.54, 237.8], ["M9", 190.54, 239.4], ["M9", 190.54, 241.0], ["M9", 190.54, 242.6], ["M9", 190.54, 244.2], ["M9", 190.54, 245.8], ["M9", 190.54, 247.4], ["M9", 190.54, 249.0], ["M9", 190.54, 250.6], ["M9", 190.54, 252.2], ["M9", 230.54, 2.6], ["M9", 230.54, 4.2], ["M9", 230.54, 5.8], ["M9", 230.54, 7.4], ["M9", 230.54, 9.0], ["M9", 230.54, 10.6], ["M9", 230.54, 12.2], ["M9", 230.54, 37.8], ["M9", 230.54, 39.4], ["M9", 230.54, 41.0], ["M9", 230.54, 42.6], ["M9", 230.54, 44.2], ["M9", 230.54, 45.8], ["M9", 230.54, 47.4], ["M9", 230.54, 49.0], ["M9", 230.54, 50.6], ["M9", 230.54, 52.2], ["M9", 230.54, 77.8], ["M9", 230.54, 79.4], ["M9", 230.54, 81.0], ["M9", 230.54, 82.6], ["M9", 230.54, 84.2], ["M9", 230.54, 85.8], ["M9", 230.54, 87.4], ["M9", 230.54, 89.0], ["M9", 230.54, 90.6], ["M9", 230.54, 92.2], ["M9", 230.54, 117.8], ["M9", 230.54, 119.4], ["M9", 230.54, 121.0], ["M9", 230.54, 122.6], ["M9", 230.54, 124.2], ["M9", 230.54, 125.8], ["M9", 230.54, 127.4], ["M9", 230.54, 129.0], ["M9", 230.54, 130.6], ["M9", 230.54, 132.2], ["M9", 230.54, 157.8], ["M9", 230.54, 159.4], ["M9", 230.54, 161.0], ["M9", 230.54, 162.6], ["M9", 230.54, 164.2], ["M9", 230.54, 165.8], ["M9", 230.54, 167.4], ["M9", 230.54, 169.0], ["M9", 230.54, 170.6], ["M9", 230.54, 172.2], ["M9", 230.54, 197.8], ["M9", 230.54, 199.4], ["M9", 230.54, 201.0], ["M9", 230.54, 202.6], ["M9", 230.54, 204.2], ["M9", 230.54, 205.8], ["M9", 230.54, 207.4], ["M9", 230.54, 209.0], ["M9", 230.54, 210.6], ["M9", 230.54, 212.2], ["M9", 230.54, 237.8], ["M9", 230.54, 239.4], ["M9", 230.54, 241.0], ["M9", 230.54, 242.6], ["M9", 230.54, 244.2], ["M9", 230.54, 245.8], ["M9", 230.54, 247.4], ["M9", 230.54, 249.0], ["M9", 230.54, 250.6], ["M9", 230.54, 252.2], ["M9", 270.54, 2.6], ["M9", 270.54, 4.2], ["M9", 270.54, 5.8], ["M9", 270.54, 7.4], ["M9", 270.54, 9.0], ["M9", 270.54, 10.6], ["M9", 270.54, 12.2], ["M9", 270.54, 37.8], ["M9", 270.54, 39.4], ["M9", 270.54, 41.0], ["M9", 270.54, 42.6], ["M9", 270.54, 44.2], ["M9", 270.54, 45.8], ["M9", 270.54, 47.4], ["M9", 270.54, 49.0], ["M9", 270.54, 50.6], ["M9", 270.54, 52.2], ["M9", 270.54, 77.8], ["M9", 270.54, 79.4], ["M9", 270.54, 81.0], ["M9", 270.54, 82.6], ["M9", 270.54, 84.2], ["M9", 270.54, 85.8], ["M9", 270.54, 87.4], ["M9", 270.54, 89.0], ["M9", 270.54, 90.6], ["M9", 270.54, 92.2], ["M9", 270.54, 117.8], ["M9", 270.54, 119.4], ["M9", 270.54, 121.0], ["M9", 270.54, 122.6], ["M9", 270.54, 124.2], ["M9", 270.54, 125.8], ["M9", 270.54, 127.4], ["M9", 270.54, 129.0], ["M9", 270.54, 130.6], ["M9", 270.54, 132.2], ["M9", 270.54, 157.8], ["M9", 270.54, 159.4], ["M9", 270.54, 161.0], ["M9", 270.54, 162.6], ["M9", 270.54, 164.2], ["M9", 270.54, 165.8], ["M9", 270.54, 167.4], ["M9", 270.54, 169.0], ["M9", 270.54, 170.6], ["M9", 270.54, 172.2], ["M9", 270.54, 197.8], ["M9", 270.54, 199.4], ["M9", 270.54, 201.0], ["M9", 270.54, 202.6], ["M9", 270.54, 204.2], ["M9", 270.54, 205.8], ["M9", 270.54, 207.4], ["M9", 270.54, 209.0], ["M9", 270.54, 210.6], ["M9", 270.54, 212.2], ["M9", 270.54, 237.8], ["M9", 270.54, 239.4], ["M9", 270.54, 241.0], ["M9", 270.54, 242.6], ["M9", 270.54, 244.2], ["M9", 270.54, 245.8], ["M9", 270.54, 247.4], ["M9", 270.54, 249.0], ["M9", 270.54, 250.6], ["M9", 270.54, 252.2], ["M9", 310.54, 2.6], ["M9", 310.54, 4.2], ["M9", 310.54, 5.8], ["M9", 310.54, 7.4], ["M9", 310.54, 9.0], ["M9", 310.54, 10.6], ["M9", 310.54, 12.2], ["M9", 310.54, 37.8], ["M9", 310.54, 39.4], ["M9", 310.54, 41.0], ["M9", 310.54, 42.6], ["M9", 310.54, 44.2], ["M9", 310.54, 45.8], ["M9", 310.54, 47.4], ["M9", 310.54, 49.0], ["M9", 310.54, 50.6], ["M9", 310.54, 52.2], ["M9", 310.54, 77.8], ["M9", 310.54, 79.4], ["M9", 310.54, 81.0], ["M9", 310.54, 82.6], ["M9", 310.54, 84.2], ["M9", 310.54, 85.8], ["M9", 310.54, 87.4], ["M9", 310.54, 89.0], ["M9", 310.54, 90.6], ["M9", 310.54, 92.2], ["M9", 310.54, 117.8], ["M9", 310.54, 119.4], ["M9", 310.54, 121.0], ["M9", 310.54, 122.6], ["M9", 310.54, 124.2], ["M9", 310.54, 125.8], ["M9", 310.54, 127.4], ["M9", 310.54, 129.0], ["M9", 310.54, 130.6], ["M9", 310.54, 132.2], ["M9", 310.54, 157.8], ["M9", 310.54, 159.4], ["M9", 310.54, 161.0], ["M9", 310.54, 162.6], ["M9", 310.54, 164.2], ["M9", 310.54, 165.8], ["M9", 310.54, 167.4], ["M9", 310.54, 169.0], ["M9", 310.54, 170.6], ["M9", 310.54, 172.2], ["M9", 310.54, 197.8], ["M9", 310.54, 199.4], ["M9", 310.54, 201.0], ["M9", 310.54, 202.6], ["M9", 310.54, 204.2], ["M9", 310.54, 205.8], ["M9", 310.54, 207.4], ["M9", 310.54, 209.0], ["M9", 310.54, 210.6], ["M9", 310.54, 212.2], ["M9", 310.54, 237.8], ["M9", 310.54, 239.4], ["M9", 310.54, 241.0], ["M9", 310.54, 242.6], ["M9", 310.54, 244.2], ["M9", 310.54, 245.8], ["M9", 310.54, 247.4], ["M9", 310.54, 249.0], ["M9", 310.54, 250.6], ["M9", 310.54, 252.2], ["M9", 350.54, 2.6], ["M9", 350.54, 4.2], ["M9", 350.54, 5.8], ["M9", 350.54, 7.4], ["M9", 350.54, 9.0], ["M9", 350.54, 10.6], ["M9", 350.54, 12.2], ["M9", 350.54, 37.8], ["M9", 350.54, 39.4], ["M9", 350.54, 41.0], ["M9", 350.54, 42.6], ["M9", 350.54, 44.2], ["M9", 350.54, 45.8], ["M9", 350.54, 47.4], ["M9", 350.54, 49.0], ["M9", 350.54, 50.6], ["M9", 350.54, 52.2], ["M9", 350.54, 77.8], ["M9", 350.54, 79.4], ["M9", 350.54, 81.0], ["M9", 350.54, 82.6], ["M9", 350.54, 84.2], ["M9", 350.54, 85.8], ["M9", 350.54, 87.4], ["M9", 350.54, 89.0], ["M9", 350.54, 90.6], ["M9", 350.54, 92.2], ["M9", 350.54, 117.8], ["M9", 350.54, 119.4], ["M9", 350.54, 121.0], ["M9", 350.54, 122.6], ["M9", 350.54, 124.2], ["M9", 350.54, 125.8], ["M9", 350.54, 127.4], ["M9", 350.54, 129.0], ["M9", 350.54, 130.6], ["M9", 350.54, 132.2], ["M9", 350.54, 157.8], ["M9", 350.54, 159.4], ["M9", 350.54, 161.0], ["M9", 350.54, 162.6], ["M9", 350.54, 164.2], ["M9", 350.54, 165.8], ["M9", 350.54, 167.4], ["M9", 350.54, 169.0], ["M9", 350.54, 170.6], ["M9", 350.54, 172.2], ["M9", 350.54, 197.8], ["M9", 350.54, 199.4], ["M9", 350.54, 201.0], ["M9", 350.54, 202.6], ["M9", 350.54, 204.2], ["M9", 350.54, 205.8], ["M9", 350.54, 207.4], ["M9", 350.54, 209.0], ["M9", 350.54, 210.6], ["M9", 350.54, 212.2], ["M9", 350.54, 237.8], ["M9", 350.54, 239.4], ["M9", 350.54, 241.0], ["M9", 350.54, 242.6], ["M9", 350.54, 244.2], ["M9", 350.54, 245.8], ["M9", 350.54, 247.4], ["M9", 350.54, 249.0], ["M9", 350.54, 250.6], ["M9", 350.54, 252.2]]
