# Bump feed points of the top, written by flow/ir_estimate.tcl (make ir-top,
# build/top/ir_sources.toml) from the routed grid: every M9 strap of a bump's
# rail that lies wholly under its 16 um pad, at points 1 um apart
[power]
sources.VDD = [
    ["M9", 37.347, 25.160],
    ["M9", 37.347, 26.160],
    ["M9", 37.347, 27.160],
    ["M9", 37.347, 28.160],
    ["M9", 37.347, 29.160],
    ["M9", 37.347, 30.160],
    ["M9", 37.347, 31.160],
    ["M9", 37.347, 32.160],
    ["M9", 37.347, 33.160],
    ["M9", 37.347, 34.160],
    ["M9", 37.347, 35.160],
    ["M9", 37.347, 36.160],
    ["M9", 37.347, 37.160],
    ["M9", 37.347, 38.160],
    ["M9", 37.347, 39.160],
    ["M9", 37.347, 40.160],
    ["M9", 31.097, 25.160],
    ["M9", 31.097, 26.160],
    ["M9", 31.097, 27.160],
    ["M9", 31.097, 28.160],
    ["M9", 31.097, 29.160],
    ["M9", 31.097, 30.160],
    ["M9", 31.097, 31.160],
    ["M9", 31.097, 32.160],
    ["M9", 31.097, 33.160],
    ["M9", 31.097, 34.160],
    ["M9", 31.097, 35.160],
    ["M9", 31.097, 36.160],
    ["M9", 31.097, 37.160],
    ["M9", 31.097, 38.160],
    ["M9", 31.097, 39.160],
    ["M9", 31.097, 40.160],
    ["M9", 37.347, 125.160],
    ["M9", 37.347, 126.160],
    ["M9", 37.347, 127.160],
    ["M9", 37.347, 128.160],
    ["M9", 37.347, 129.160],
    ["M9", 37.347, 130.160],
    ["M9", 37.347, 131.160],
    ["M9", 37.347, 132.160],
    ["M9", 37.347, 133.160],
    ["M9", 37.347, 134.160],
    ["M9", 37.347, 135.160],
    ["M9", 37.347, 136.160],
    ["M9", 37.347, 137.160],
    ["M9", 37.347, 138.160],
    ["M9", 37.347, 139.160],
    ["M9", 37.347, 140.160],
    ["M9", 31.097, 125.160],
    ["M9", 31.097, 126.160],
    ["M9", 31.097, 127.160],
    ["M9", 31.097, 128.160],
    ["M9", 31.097, 129.160],
    ["M9", 31.097, 130.160],
    ["M9", 31.097, 131.160],
    ["M9", 31.097, 132.160],
    ["M9", 31.097, 133.160],
    ["M9", 31.097, 134.160],
    ["M9", 31.097, 135.160],
    ["M9", 31.097, 136.160],
    ["M9", 31.097, 137.160],
    ["M9", 31.097, 138.160],
    ["M9", 31.097, 139.160],
    ["M9", 31.097, 140.160],
    ["M9", 37.347, 225.160],
    ["M9", 37.347, 226.160],
    ["M9", 37.347, 227.160],
    ["M9", 37.347, 228.160],
    ["M9", 37.347, 229.160],
    ["M9", 37.347, 230.160],
    ["M9", 37.347, 231.160],
    ["M9", 37.347, 232.160],
    ["M9", 37.347, 233.160],
    ["M9", 37.347, 234.160],
    ["M9", 37.347, 235.160],
    ["M9", 37.347, 236.160],
    ["M9", 37.347, 237.160],
    ["M9", 37.347, 238.160],
    ["M9", 37.347, 239.160],
    ["M9", 37.347, 240.160],
    ["M9", 31.097, 225.160],
    ["M9", 31.097, 226.160],
    ["M9", 31.097, 227.160],
    ["M9", 31.097, 228.160],
    ["M9", 31.097, 229.160],
    ["M9", 31.097, 230.160],
    ["M9", 31.097, 231.160],
    ["M9", 31.097, 232.160],
    ["M9", 31.097, 233.160],
    ["M9", 31.097, 234.160],
    ["M9", 31.097, 235.160],
    ["M9", 31.097, 236.160],
    ["M9", 31.097, 237.160],
    ["M9", 31.097, 238.160],
    ["M9", 31.097, 239.160],
    ["M9", 31.097, 240.160],
    ["M9", 87.347, 75.160],
    ["M9", 87.347, 76.160],
    ["M9", 87.347, 77.160],
    ["M9", 87.347, 78.160],
    ["M9", 87.347, 79.160],
    ["M9", 87.347, 80.160],
    ["M9", 87.347, 81.160],
    ["M9", 87.347, 82.160],
    ["M9", 87.347, 83.160],
    ["M9", 87.347, 84.160],
    ["M9", 87.347, 85.160],
    ["M9", 87.347, 86.160],
    ["M9", 87.347, 87.160],
    ["M9", 87.347, 88.160],
    ["M9", 87.347, 89.160],
    ["M9", 87.347, 90.160],
    ["M9", 81.097, 75.160],
    ["M9", 81.097, 76.160],
    ["M9", 81.097, 77.160],
    ["M9", 81.097, 78.160],
    ["M9", 81.097, 79.160],
    ["M9", 81.097, 80.160],
    ["M9", 81.097, 81.160],
    ["M9", 81.097, 82.160],
    ["M9", 81.097, 83.160],
    ["M9", 81.097, 84.160],
    ["M9", 81.097, 85.160],
    ["M9", 81.097, 86.160],
    ["M9", 81.097, 87.160],
    ["M9", 81.097, 88.160],
    ["M9", 81.097, 89.160],
    ["M9", 81.097, 90.160],
    ["M9", 87.347, 175.160],
    ["M9", 87.347, 176.160],
    ["M9", 87.347, 177.160],
    ["M9", 87.347, 178.160],
    ["M9", 87.347, 179.160],
    ["M9", 87.347, 180.160],
    ["M9", 87.347, 181.160],
    ["M9", 87.347, 182.160],
    ["M9", 87.347, 183.160],
    ["M9", 87.347, 184.160],
    ["M9", 87.347, 185.160],
    ["M9", 87.347, 186.160],
    ["M9", 87.347, 187.160],
    ["M9", 87.347, 188.160],
    ["M9", 87.347, 189.160],
    ["M9", 87.347, 190.160],
    ["M9", 81.097, 175.160],
    ["M9", 81.097, 176.160],
    ["M9", 81.097, 177.160],
    ["M9", 81.097, 178.160],
    ["M9", 81.097, 179.160],
    ["M9", 81.097, 180.160],
    ["M9", 81.097, 181.160],
    ["M9", 81.097, 182.160],
    ["M9", 81.097, 183.160],
    ["M9", 81.097, 184.160],
    ["M9", 81.097, 185.160],
    ["M9", 81.097, 186.160],
    ["M9", 81.097, 187.160],
    ["M9", 81.097, 188.160],
    ["M9", 81.097, 189.160],
    ["M9", 81.097, 190.160],
    ["M9", 137.347, 25.160],
    ["M9", 137.347, 26.160],
    ["M9", 137.347, 27.160],
    ["M9", 137.347, 28.160],
    ["M9", 137.347, 29.160],
    ["M9", 137.347, 30.160],
    ["M9", 137.347, 31.160],
    ["M9", 137.347, 32.160],
    ["M9", 137.347, 33.160],
    ["M9", 137.347, 34.160],
    ["M9", 137.347, 35.160],
    ["M9", 137.347, 36.160],
    ["M9", 137.347, 37.160],
    ["M9", 137.347, 38.160],
    ["M9", 137.347, 39.160],
    ["M9", 137.347, 40.160],
    ["M9", 131.097, 25.160],
    ["M9", 131.097, 26.160],
    ["M9", 131.097, 27.160],
    ["M9", 131.097, 28.160],
    ["M9", 131.097, 29.160],
    ["M9", 131.097, 30.160],
    ["M9", 131.097, 31.160],
    ["M9", 131.097, 32.160],
    ["M9", 131.097, 33.160],
    ["M9", 131.097, 34.160],
    ["M9", 131.097, 35.160],
    ["M9", 131.097, 36.160],
    ["M9", 131.097, 37.160],
    ["M9", 131.097, 38.160],
    ["M9", 131.097, 39.160],
    ["M9", 131.097, 40.160],
    ["M9", 137.347, 125.160],
    ["M9", 137.347, 126.160],
    ["M9", 137.347, 127.160],
    ["M9", 137.347, 128.160],
    ["M9", 137.347, 129.160],
    ["M9", 137.347, 130.160],
    ["M9", 137.347, 131.160],
    ["M9", 137.347, 132.160],
    ["M9", 137.347, 133.160],
    ["M9", 137.347, 134.160],
    ["M9", 137.347, 135.160],
    ["M9", 137.347, 136.160],
    ["M9", 137.347, 137.160],
    ["M9", 137.347, 138.160],
    ["M9", 137.347, 139.160],
    ["M9", 137.347, 140.160],
    ["M9", 131.097, 125.160],
    ["M9", 131.097, 126.160],
    ["M9", 131.097, 127.160],
    ["M9", 131.097, 128.160],
    ["M9", 131.097, 129.160],
    ["M9", 131.097, 130.160],
    ["M9", 131.097, 131.160],
    ["M9", 131.097, 132.160],
    ["M9", 131.097, 133.160],
    ["M9", 131.097, 134.160],
    ["M9", 131.097, 135.160],
    ["M9", 131.097, 136.160],
    ["M9", 131.097, 137.160],
    ["M9", 131.097, 138.160],
    ["M9", 131.097, 139.160],
    ["M9", 131.097, 140.160],
    ["M9", 137.347, 225.160],
    ["M9", 137.347, 226.160],
    ["M9", 137.347, 227.160],
    ["M9", 137.347, 228.160],
    ["M9", 137.347, 229.160],
    ["M9", 137.347, 230.160],
    ["M9", 137.347, 231.160],
    ["M9", 137.347, 232.160],
    ["M9", 137.347, 233.160],
    ["M9", 137.347, 234.160],
    ["M9", 137.347, 235.160],
    ["M9", 137.347, 236.160],
    ["M9", 137.347, 237.160],
    ["M9", 137.347, 238.160],
    ["M9", 137.347, 239.160],
    ["M9", 137.347, 240.160],
    ["M9", 131.097, 225.160],
    ["M9", 131.097, 226.160],
    ["M9", 131.097, 227.160],
    ["M9", 131.097, 228.160],
    ["M9", 131.097, 229.160],
    ["M9", 131.097, 230.160],
    ["M9", 131.097, 231.160],
    ["M9", 131.097, 232.160],
    ["M9", 131.097, 233.160],
    ["M9", 131.097, 234.160],
    ["M9", 131.097, 235.160],
    ["M9", 131.097, 236.160],
    ["M9", 131.097, 237.160],
    ["M9", 131.097, 238.160],
    ["M9", 131.097, 239.160],
    ["M9", 131.097, 240.160],
    ["M9", 187.347, 75.160],
    ["M9", 187.347, 76.160],
    ["M9", 187.347, 77.160],
    ["M9", 187.347, 78.160],
    ["M9", 187.347, 79.160],
    ["M9", 187.347, 80.160],
    ["M9", 187.347, 81.160],
    ["M9", 187.347, 82.160],
    ["M9", 187.347, 83.160],
    ["M9", 187.347, 84.160],
    ["M9", 187.347, 85.160],
    ["M9", 187.347, 86.160],
    ["M9", 187.347, 87.160],
    ["M9", 187.347, 88.160],
    ["M9", 187.347, 89.160],
    ["M9", 187.347, 90.160],
    ["M9", 181.097, 75.160],
    ["M9", 181.097, 76.160],
    ["M9", 181.097, 77.160],
    ["M9", 181.097, 78.160],
    ["M9", 181.097, 79.160],
    ["M9", 181.097, 80.160],
    ["M9", 181.097, 81.160],
    ["M9", 181.097, 82.160],
    ["M9", 181.097, 83.160],
    ["M9", 181.097, 84.160],
    ["M9", 181.097, 85.160],
    ["M9", 181.097, 86.160],
    ["M9", 181.097, 87.160],
    ["M9", 181.097, 88.160],
    ["M9", 181.097, 89.160],
    ["M9", 181.097, 90.160],
    ["M9", 187.347, 175.160],
    ["M9", 187.347, 176.160],
    ["M9", 187.347, 177.160],
    ["M9", 187.347, 178.160],
    ["M9", 187.347, 179.160],
    ["M9", 187.347, 180.160],
    ["M9", 187.347, 181.160],
    ["M9", 187.347, 182.160],
    ["M9", 187.347, 183.160],
    ["M9", 187.347, 184.160],
    ["M9", 187.347, 185.160],
    ["M9", 187.347, 186.160],
    ["M9", 187.347, 187.160],
    ["M9", 187.347, 188.160],
    ["M9", 187.347, 189.160],
    ["M9", 187.347, 190.160],
    ["M9", 181.097, 175.160],
    ["M9", 181.097, 176.160],
    ["M9", 181.097, 177.160],
    ["M9", 181.097, 178.160],
    ["M9", 181.097, 179.160],
    ["M9", 181.097, 180.160],
    ["M9", 181.097, 181.160],
    ["M9", 181.097, 182.160],
    ["M9", 181.097, 183.160],
    ["M9", 181.097, 184.160],
    ["M9", 181.097, 185.160],
    ["M9", 181.097, 186.160],
    ["M9", 181.097, 187.160],
    ["M9", 181.097, 188.160],
    ["M9", 181.097, 189.160],
    ["M9", 181.097, 190.160],
    ["M9", 237.347, 25.160],
    ["M9", 237.347, 26.160],
    ["M9", 237.347, 27.160],
    ["M9", 237.347, 28.160],
    ["M9", 237.347, 29.160],
    ["M9", 237.347, 30.160],
    ["M9", 237.347, 31.160],
    ["M9", 237.347, 32.160],
    ["M9", 237.347, 33.160],
    ["M9", 237.347, 34.160],
    ["M9", 237.347, 35.160],
    ["M9", 237.347, 36.160],
    ["M9", 237.347, 37.160],
    ["M9", 237.347, 38.160],
    ["M9", 237.347, 39.160],
    ["M9", 237.347, 40.160],
    ["M9", 231.097, 25.160],
    ["M9", 231.097, 26.160],
    ["M9", 231.097, 27.160],
    ["M9", 231.097, 28.160],
    ["M9", 231.097, 29.160],
    ["M9", 231.097, 30.160],
    ["M9", 231.097, 31.160],
    ["M9", 231.097, 32.160],
    ["M9", 231.097, 33.160],
    ["M9", 231.097, 34.160],
    ["M9", 231.097, 35.160],
    ["M9", 231.097, 36.160],
    ["M9", 231.097, 37.160],
    ["M9", 231.097, 38.160],
    ["M9", 231.097, 39.160],
    ["M9", 231.097, 40.160],
    ["M9", 237.347, 125.160],
    ["M9", 237.347, 126.160],
    ["M9", 237.347, 127.160],
    ["M9", 237.347, 128.160],
    ["M9", 237.347, 129.160],
    ["M9", 237.347, 130.160],
    ["M9", 237.347, 131.160],
    ["M9", 237.347, 132.160],
    ["M9", 237.347, 133.160],
    ["M9", 237.347, 134.160],
    ["M9", 237.347, 135.160],
    ["M9", 237.347, 136.160],
    ["M9", 237.347, 137.160],
    ["M9", 237.347, 138.160],
    ["M9", 237.347, 139.160],
    ["M9", 237.347, 140.160],
    ["M9", 231.097, 125.160],
    ["M9", 231.097, 126.160],
    ["M9", 231.097, 127.160],
    ["M9", 231.097, 128.160],
    ["M9", 231.097, 129.160],
    ["M9", 231.097, 130.160],
    ["M9", 231.097, 131.160],
    ["M9", 231.097, 132.160],
    ["M9", 231.097, 133.160],
    ["M9", 231.097, 134.160],
    ["M9", 231.097, 135.160],
    ["M9", 231.097, 136.160],
    ["M9", 231.097, 137.160],
    ["M9", 231.097, 138.160],
    ["M9", 231.097, 139.160],
    ["M9", 231.097, 140.160],
    ["M9", 237.347, 225.160],
    ["M9", 237.347, 226.160],
    ["M9", 237.347, 227.160],
    ["M9", 237.347, 228.160],
    ["M9", 237.347, 229.160],
    ["M9", 237.347, 230.160],
    ["M9", 237.347, 231.160],
    ["M9", 237.347, 232.160],
    ["M9", 237.347, 233.160],
    ["M9", 237.347, 234.160],
    ["M9", 237.347, 235.160],
    ["M9", 237.347, 236.160],
    ["M9", 237.347, 237.160],
    ["M9", 237.347, 238.160],
    ["M9", 237.347, 239.160],
    ["M9", 237.347, 240.160],
    ["M9", 231.097, 225.160],
    ["M9", 231.097, 226.160],
    ["M9", 231.097, 227.160],
    ["M9", 231.097, 228.160],
    ["M9", 231.097, 229.160],
    ["M9", 231.097, 230.160],
    ["M9", 231.097, 231.160],
    ["M9", 231.097, 232.160],
    ["M9", 231.097, 233.160],
    ["M9", 231.097, 234.160],
    ["M9", 231.097, 235.160],
    ["M9", 231.097, 236.160],
    ["M9", 231.097, 237.160],
    ["M9", 231.097, 238.160],
    ["M9", 231.097, 239.160],
    ["M9", 231.097, 240.160],
]
sources.VSS = [
    ["M9", 34.222, 75.160],
    ["M9", 34.222, 76.160],
    ["M9", 34.222, 77.160],
    ["M9", 34.222, 78.160],
    ["M9", 34.222, 79.160],
    ["M9", 34.222, 80.160],
    ["M9", 34.222, 81.160],
    ["M9", 34.222, 82.160],
    ["M9", 34.222, 83.160],
    ["M9", 34.222, 84.160],
    ["M9", 34.222, 85.160],
    ["M9", 34.222, 86.160],
    ["M9", 34.222, 87.160],
    ["M9", 34.222, 88.160],
    ["M9", 34.222, 89.160],
    ["M9", 34.222, 90.160],
    ["M9", 27.972, 75.160],
    ["M9", 27.972, 76.160],
    ["M9", 27.972, 77.160],
    ["M9", 27.972, 78.160],
    ["M9", 27.972, 79.160],
    ["M9", 27.972, 80.160],
    ["M9", 27.972, 81.160],
    ["M9", 27.972, 82.160],
    ["M9", 27.972, 83.160],
    ["M9", 27.972, 84.160],
    ["M9", 27.972, 85.160],
    ["M9", 27.972, 86.160],
    ["M9", 27.972, 87.160],
    ["M9", 27.972, 88.160],
    ["M9", 27.972, 89.160],
    ["M9", 27.972, 90.160],
    ["M9", 34.222, 175.160],
    ["M9", 34.222, 176.160],
    ["M9", 34.222, 177.160],
    ["M9", 34.222, 178.160],
    ["M9", 34.222, 179.160],
    ["M9", 34.222, 180.160],
    ["M9", 34.222, 181.160],
    ["M9", 34.222, 182.160],
    ["M9", 34.222, 183.160],
    ["M9", 34.222, 184.160],
    ["M9", 34.222, 185.160],
    ["M9", 34.222, 186.160],
    ["M9", 34.222, 187.160],
    ["M9", 34.222, 188.160],
    ["M9", 34.222, 189.160],
    ["M9", 34.222, 190.160],
    ["M9", 27.972, 175.160],
    ["M9", 27.972, 176.160],
    ["M9", 27.972, 177.160],
    ["M9", 27.972, 178.160],
    ["M9", 27.972, 179.160],
    ["M9", 27.972, 180.160],
    ["M9", 27.972, 181.160],
    ["M9", 27.972, 182.160],
    ["M9", 27.972, 183.160],
    ["M9", 27.972, 184.160],
    ["M9", 27.972, 185.160],
    ["M9", 27.972, 186.160],
    ["M9", 27.972, 187.160],
    ["M9", 27.972, 188.160],
    ["M9", 27.972, 189.160],
    ["M9", 27.972, 190.160],
    ["M9", 84.222, 25.160],
    ["M9", 84.222, 26.160],
    ["M9", 84.222, 27.160],
    ["M9", 84.222, 28.160],
    ["M9", 84.222, 29.160],
    ["M9", 84.222, 30.160],
    ["M9", 84.222, 31.160],
    ["M9", 84.222, 32.160],
    ["M9", 84.222, 33.160],
    ["M9", 84.222, 34.160],
    ["M9", 84.222, 35.160],
    ["M9", 84.222, 36.160],
    ["M9", 84.222, 37.160],
    ["M9", 84.222, 38.160],
    ["M9", 84.222, 39.160],
    ["M9", 84.222, 40.160],
    ["M9", 77.972, 25.160],
    ["M9", 77.972, 26.160],
    ["M9", 77.972, 27.160],
    ["M9", 77.972, 28.160],
    ["M9", 77.972, 29.160],
    ["M9", 77.972, 30.160],
    ["M9", 77.972, 31.160],
    ["M9", 77.972, 32.160],
    ["M9", 77.972, 33.160],
    ["M9", 77.972, 34.160],
    ["M9", 77.972, 35.160],
    ["M9", 77.972, 36.160],
    ["M9", 77.972, 37.160],
    ["M9", 77.972, 38.160],
    ["M9", 77.972, 39.160],
    ["M9", 77.972, 40.160],
    ["M9", 84.222, 125.160],
    ["M9", 84.222, 126.160],
    ["M9", 84.222, 127.160],
    ["M9", 84.222, 128.160],
    ["M9", 84.222, 129.160],
    ["M9", 84.222, 130.160],
    ["M9", 84.222, 131.160],
    ["M9", 84.222, 132.160],
    ["M9", 84.222, 133.160],
    ["M9", 84.222, 134.160],
    ["M9", 84.222, 135.160],
    ["M9", 84.222, 136.160],
    ["M9", 84.222, 137.160],
    ["M9", 84.222, 138.160],
    ["M9", 84.222, 139.160],
    ["M9", 84.222, 140.160],
    ["M9", 77.972, 125.160],
    ["M9", 77.972, 126.160],
    ["M9", 77.972, 127.160],
    ["M9", 77.972, 128.160],
    ["M9", 77.972, 129.160],
    ["M9", 77.972, 130.160],
    ["M9", 77.972, 131.160],
    ["M9", 77.972, 132.160],
    ["M9", 77.972, 133.160],
    ["M9", 77.972, 134.160],
    ["M9", 77.972, 135.160],
    ["M9", 77.972, 136.160],
    ["M9", 77.972, 137.160],
    ["M9", 77.972, 138.160],
    ["M9", 77.972, 139.160],
    ["M9", 77.972, 140.160],
    ["M9", 84.222, 225.160],
    ["M9", 84.222, 226.160],
    ["M9", 84.222, 227.160],
    ["M9", 84.222, 228.160],
    ["M9", 84.222, 229.160],
    ["M9", 84.222, 230.160],
    ["M9", 84.222, 231.160],
    ["M9", 84.222, 232.160],
    ["M9", 84.222, 233.160],
    ["M9", 84.222, 234.160],
    ["M9", 84.222, 235.160],
    ["M9", 84.222, 236.160],
    ["M9", 84.222, 237.160],
    ["M9", 84.222, 238.160],
    ["M9", 84.222, 239.160],
    ["M9", 84.222, 240.160],
    ["M9", 77.972, 225.160],
    ["M9", 77.972, 226.160],
    ["M9", 77.972, 227.160],
    ["M9", 77.972, 228.160],
    ["M9", 77.972, 229.160],
    ["M9", 77.972, 230.160],
    ["M9", 77.972, 231.160],
    ["M9", 77.972, 232.160],
    ["M9", 77.972, 233.160],
    ["M9", 77.972, 234.160],
    ["M9", 77.972, 235.160],
    ["M9", 77.972, 236.160],
    ["M9", 77.972, 237.160],
    ["M9", 77.972, 238.160],
    ["M9", 77.972, 239.160],
    ["M9", 77.972, 240.160],
    ["M9", 134.222, 75.160],
    ["M9", 134.222, 76.160],
    ["M9", 134.222, 77.160],
    ["M9", 134.222, 78.160],
    ["M9", 134.222, 79.160],
    ["M9", 134.222, 80.160],
    ["M9", 134.222, 81.160],
    ["M9", 134.222, 82.160],
    ["M9", 134.222, 83.160],
    ["M9", 134.222, 84.160],
    ["M9", 134.222, 85.160],
    ["M9", 134.222, 86.160],
    ["M9", 134.222, 87.160],
    ["M9", 134.222, 88.160],
    ["M9", 134.222, 89.160],
    ["M9", 134.222, 90.160],
    ["M9", 127.972, 75.160],
    ["M9", 127.972, 76.160],
    ["M9", 127.972, 77.160],
    ["M9", 127.972, 78.160],
    ["M9", 127.972, 79.160],
    ["M9", 127.972, 80.160],
    ["M9", 127.972, 81.160],
    ["M9", 127.972, 82.160],
    ["M9", 127.972, 83.160],
    ["M9", 127.972, 84.160],
    ["M9", 127.972, 85.160],
    ["M9", 127.972, 86.160],
    ["M9", 127.972, 87.160],
    ["M9", 127.972, 88.160],
    ["M9", 127.972, 89.160],
    ["M9", 127.972, 90.160],
    ["M9", 134.222, 175.160],
    ["M9", 134.222, 176.160],
    ["M9", 134.222, 177.160],
    ["M9", 134.222, 178.160],
    ["M9", 134.222, 179.160],
    ["M9", 134.222, 180.160],
    ["M9", 134.222, 181.160],
    ["M9", 134.222, 182.160],
    ["M9", 134.222, 183.160],
    ["M9", 134.222, 184.160],
    ["M9", 134.222, 185.160],
    ["M9", 134.222, 186.160],
    ["M9", 134.222, 187.160],
    ["M9", 134.222, 188.160],
    ["M9", 134.222, 189.160],
    ["M9", 134.222, 190.160],
    ["M9", 127.972, 175.160],
    ["M9", 127.972, 176.160],
    ["M9", 127.972, 177.160],
    ["M9", 127.972, 178.160],
    ["M9", 127.972, 179.160],
    ["M9", 127.972, 180.160],
    ["M9", 127.972, 181.160],
    ["M9", 127.972, 182.160],
    ["M9", 127.972, 183.160],
    ["M9", 127.972, 184.160],
    ["M9", 127.972, 185.160],
    ["M9", 127.972, 186.160],
    ["M9", 127.972, 187.160],
    ["M9", 127.972, 188.160],
    ["M9", 127.972, 189.160],
    ["M9", 127.972, 190.160],
    ["M9", 184.222, 25.160],
    ["M9", 184.222, 26.160],
    ["M9", 184.222, 27.160],
    ["M9", 184.222, 28.160],
    ["M9", 184.222, 29.160],
    ["M9", 184.222, 30.160],
    ["M9", 184.222, 31.160],
    ["M9", 184.222, 32.160],
    ["M9", 184.222, 33.160],
    ["M9", 184.222, 34.160],
    ["M9", 184.222, 35.160],
    ["M9", 184.222, 36.160],
    ["M9", 184.222, 37.160],
    ["M9", 184.222, 38.160],
    ["M9", 184.222, 39.160],
    ["M9", 184.222, 40.160],
    ["M9", 177.972, 25.160],
    ["M9", 177.972, 26.160],
    ["M9", 177.972, 27.160],
    ["M9", 177.972, 28.160],
    ["M9", 177.972, 29.160],
    ["M9", 177.972, 30.160],
    ["M9", 177.972, 31.160],
    ["M9", 177.972, 32.160],
    ["M9", 177.972, 33.160],
    ["M9", 177.972, 34.160],
    ["M9", 177.972, 35.160],
    ["M9", 177.972, 36.160],
    ["M9", 177.972, 37.160],
    ["M9", 177.972, 38.160],
    ["M9", 177.972, 39.160],
    ["M9", 177.972, 40.160],
    ["M9", 184.222, 125.160],
    ["M9", 184.222, 126.160],
    ["M9", 184.222, 127.160],
    ["M9", 184.222, 128.160],
    ["M9", 184.222, 129.160],
    ["M9", 184.222, 130.160],
    ["M9", 184.222, 131.160],
    ["M9", 184.222, 132.160],
    ["M9", 184.222, 133.160],
    ["M9", 184.222, 134.160],
    ["M9", 184.222, 135.160],
    ["M9", 184.222, 136.160],
    ["M9", 184.222, 137.160],
    ["M9", 184.222, 138.160],
    ["M9", 184.222, 139.160],
    ["M9", 184.222, 140.160],
    ["M9", 177.972, 125.160],
    ["M9", 177.972, 126.160],
    ["M9", 177.972, 127.160],
    ["M9", 177.972, 128.160],
    ["M9", 177.972, 129.160],
    ["M9", 177.972, 130.160],
    ["M9", 177.972, 131.160],
    ["M9", 177.972, 132.160],
    ["M9", 177.972, 133.160],
    ["M9", 177.972, 134.160],
    ["M9", 177.972, 135.160],
    ["M9", 177.972, 136.160],
    ["M9", 177.972, 137.160],
    ["M9", 177.972, 138.160],
    ["M9", 177.972, 139.160],
    ["M9", 177.972, 140.160],
    ["M9", 184.222, 225.160],
    ["M9", 184.222, 226.160],
    ["M9", 184.222, 227.160],
    ["M9", 184.222, 228.160],
    ["M9", 184.222, 229.160],
    ["M9", 184.222, 230.160],
    ["M9", 184.222, 231.160],
    ["M9", 184.222, 232.160],
    ["M9", 184.222, 233.160],
    ["M9", 184.222, 234.160],
    ["M9", 184.222, 235.160],
    ["M9", 184.222, 236.160],
    ["M9", 184.222, 237.160],
    ["M9", 184.222, 238.160],
    ["M9", 184.222, 239.160],
    ["M9", 184.222, 240.160],
    ["M9", 177.972, 225.160],
    ["M9", 177.972, 226.160],
    ["M9", 177.972, 227.160],
    ["M9", 177.972, 228.160],
    ["M9", 177.972, 229.160],
    ["M9", 177.972, 230.160],
    ["M9", 177.972, 231.160],
    ["M9", 177.972, 232.160],
    ["M9", 177.972, 233.160],
    ["M9", 177.972, 234.160],
    ["M9", 177.972, 235.160],
    ["M9", 177.972, 236.160],
    ["M9", 177.972, 237.160],
    ["M9", 177.972, 238.160],
    ["M9", 177.972, 239.160],
    ["M9", 177.972, 240.160],
    ["M9", 234.222, 75.160],
    ["M9", 234.222, 76.160],
    ["M9", 234.222, 77.160],
    ["M9", 234.222, 78.160],
    ["M9", 234.222, 79.160],
    ["M9", 234.222, 80.160],
    ["M9", 234.222, 81.160],
    ["M9", 234.222, 82.160],
    ["M9", 234.222, 83.160],
    ["M9", 234.222, 84.160],
    ["M9", 234.222, 85.160],
    ["M9", 234.222, 86.160],
    ["M9", 234.222, 87.160],
    ["M9", 234.222, 88.160],
    ["M9", 234.222, 89.160],
    ["M9", 234.222, 90.160],
    ["M9", 227.972, 75.160],
    ["M9", 227.972, 76.160],
    ["M9", 227.972, 77.160],
    ["M9", 227.972, 78.160],
    ["M9", 227.972, 79.160],
    ["M9", 227.972, 80.160],
    ["M9", 227.972, 81.160],
    ["M9", 227.972, 82.160],
    ["M9", 227.972, 83.160],
    ["M9", 227.972, 84.160],
    ["M9", 227.972, 85.160],
    ["M9", 227.972, 86.160],
    ["M9", 227.972, 87.160],
    ["M9", 227.972, 88.160],
    ["M9", 227.972, 89.160],
    ["M9", 227.972, 90.160],
    ["M9", 234.222, 175.160],
    ["M9", 234.222, 176.160],
    ["M9", 234.222, 177.160],
    ["M9", 234.222, 178.160],
    ["M9", 234.222, 179.160],
    ["M9", 234.222, 180.160],
    ["M9", 234.222, 181.160],
    ["M9", 234.222, 182.160],
    ["M9", 234.222, 183.160],
    ["M9", 234.222, 184.160],
    ["M9", 234.222, 185.160],
    ["M9", 234.222, 186.160],
    ["M9", 234.222, 187.160],
    ["M9", 234.222, 188.160],
    ["M9", 234.222, 189.160],
    ["M9", 234.222, 190.160],
    ["M9", 227.972, 175.160],
    ["M9", 227.972, 176.160],
    ["M9", 227.972, 177.160],
    ["M9", 227.972, 178.160],
    ["M9", 227.972, 179.160],
    ["M9", 227.972, 180.160],
    ["M9", 227.972, 181.160],
    ["M9", 227.972, 182.160],
    ["M9", 227.972, 183.160],
    ["M9", 227.972, 184.160],
    ["M9", 227.972, 185.160],
    ["M9", 227.972, 186.160],
    ["M9", 227.972, 187.160],
    ["M9", 227.972, 188.160],
    ["M9", 227.972, 189.160],
    ["M9", 227.972, 190.160],
]
