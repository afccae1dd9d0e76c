# Bump feed points of the top's grid, written by flow/top/power.tcl from the floorplan
[power]
sources.VDD = [["M9", 32.760, 17.000], ["M9", 32.760, 21.000], ["M9", 32.760, 25.000], ["M9", 32.760, 29.000], ["M9", 32.760, 33.000], ["M9", 82.760, 17.000], ["M9", 82.760, 21.000], ["M9", 82.760, 25.000], ["M9", 82.760, 29.000], ["M9", 82.760, 33.000], ["M9", 132.760, 17.000], ["M9", 132.760, 21.000], ["M9", 132.760, 25.000], ["M9", 132.760, 29.000], ["M9", 132.760, 33.000], ["M9", 182.760, 17.000], ["M9", 182.760, 21.000], ["M9", 182.760, 25.000], ["M9", 182.760, 29.000], ["M9", 182.760, 33.000], ["M9", 232.760, 17.000], ["M9", 232.760, 21.000], ["M9", 232.760, 25.000], ["M9", 232.760, 29.000], ["M9", 232.760, 33.000], ["M9", 282.760, 17.000], ["M9", 282.760, 21.000], ["M9", 282.760, 25.000], ["M9", 282.760, 29.000], ["M9", 282.760, 33.000], ["M9", 332.760, 17.000], ["M9", 332.760, 21.000], ["M9", 332.760, 25.000], ["M9", 332.760, 29.000], ["M9", 332.760, 33.000], ["M9", 382.760, 17.000], ["M9", 382.760, 21.000], ["M9", 382.760, 25.000], ["M9", 382.760, 29.000], ["M9", 382.760, 33.000], ["M9", 32.760, 67.000], ["M9", 32.760, 71.000], ["M9", 32.760, 75.000], ["M9", 32.760, 79.000], ["M9", 32.760, 83.000], ["M9", 82.760, 67.000], ["M9", 82.760, 71.000], ["M9", 82.760, 75.000], ["M9", 82.760, 79.000], ["M9", 82.760, 83.000], ["M9", 132.760, 67.000], ["M9", 132.760, 71.000], ["M9", 132.760, 75.000], ["M9", 132.760, 79.000], ["M9", 132.760, 83.000], ["M9", 182.760, 67.000], ["M9", 182.760, 71.000], ["M9", 182.760, 75.000], ["M9", 182.760, 79.000], ["M9", 182.760, 83.000], ["M9", 232.760, 67.000], ["M9", 232.760, 71.000], ["M9", 232.760, 75.000], ["M9", 232.760, 79.000], ["M9", 232.760, 83.000], ["M9", 282.760, 67.000], ["M9", 282.760, 71.000], ["M9", 282.760, 75.000], ["M9", 282.760, 79.000], ["M9", 282.760, 83.000], ["M9", 332.760, 67.000], ["M9", 332.760, 71.000], ["M9", 332.760, 75.000], ["M9", 332.760, 79.000], ["M9", 332.760, 83.000], ["M9", 382.760, 67.000], ["M9", 382.760, 71.000], ["M9", 382.760, 75.000], ["M9", 382.760, 79.000], ["M9", 382.760, 83.000], ["M9", 32.760, 117.000], ["M9", 32.760, 121.000], ["M9", 32.760, 125.000], ["M9", 32.760, 129.000], ["M9", 32.760, 133.000], ["M9", 82.760, 117.000], ["M9", 82.760, 121.000], ["M9", 82.760, 125.000], ["M9", 82.760, 129.000], ["M9", 82.760, 133.000], ["M9", 132.760, 117.000], ["M9", 132.760, 121.000], ["M9", 132.760, 125.000], ["M9", 132.760, 129.000], ["M9", 132.760, 133.000], ["M9", 182.760, 117.000], ["M9", 182.760, 121.000], ["M9", 182.760, 125.000], ["M9", 182.760, 129.000], ["M9", 182.760, 133.000], ["M9", 232.760, 117.000], ["M9", 232.760, 121.000], ["M9", 232.760, 125.000], ["M9", 232.760, 129.000], ["M9", 232.760, 133.000], ["M9", 282.760, 117.000], ["M9", 282.760, 121.000], ["M9", 282.760, 125.000], ["M9", 282.760, 129.000], ["M9", 282.760, 133.000], ["M9", 332.760, 117.000], ["M9", 332.760, 121.000], ["M9", 332.760, 125.000], ["M9", 332.760, 129.000], ["M9", 332.760, 133.000], ["M9", 382.760, 117.000], ["M9", 382.760, 121.000], ["M9", 382.760, 125.000], ["M9", 382.760, 129.000], ["M9", 382.760, 133.000], ["M9", 32.760, 167.000], ["M9", 32.760, 171.000], ["M9", 32.760, 175.000], ["M9", 32.760, 179.000], ["M9", 32.760, 183.000], ["M9", 82.760, 167.000], ["M9", 82.760, 171.000], ["M9", 82.760, 175.000], ["M9", 82.760, 179.000], ["M9", 82.760, 183.000], ["M9", 132.760, 167.000], ["M9", 132.760, 171.000], ["M9", 132.760, 175.000], ["M9", 132.760, 179.000], ["M9", 132.760, 183.000], ["M9", 182.760, 167.000], ["M9", 182.760, 171.000], ["M9", 182.760, 175.000], ["M9", 182.760, 179.000], ["M9", 182.760, 183.000], ["M9", 232.760, 167.000], ["M9", 232.760, 171.000], ["M9", 232.760, 175.000], ["M9", 232.760, 179.000], ["M9", 232.760, 183.000], ["M9", 282.760, 167.000], ["M9", 282.760, 171.000], ["M9", 282.760, 175.000], ["M9", 282.760, 179.000], ["M9", 282.760, 183.000], ["M9", 332.760, 167.000], ["M9", 332.760, 171.000], ["M9", 332.760, 175.000], ["M9", 332.760, 179.000], ["M9", 332.760, 183.000], ["M9", 382.760, 167.000], ["M9", 382.760, 171.000], ["M9", 382.760, 175.000], ["M9", 382.760, 179.000], ["M9", 382.760, 183.000], ["M9", 32.760, 217.000], ["M9", 32.760, 221.000], ["M9", 32.760, 225.000], ["M9", 32.760, 229.000], ["M9", 32.760, 233.000], ["M9", 82.760, 217.000], ["M9", 82.760, 221.000], ["M9", 82.760, 225.000], ["M9", 82.760, 229.000], ["M9", 82.760, 233.000], ["M9", 132.760, 217.000], ["M9", 132.760, 221.000], ["M9", 132.760, 225.000], ["M9", 132.760, 229.000], ["M9", 132.760, 233.000], ["M9", 182.760, 217.000], ["M9", 182.760, 221.000], ["M9", 182.760, 225.000], ["M9", 182.760, 229.000], ["M9", 182.760, 233.000], ["M9", 232.760, 217.000], ["M9", 232.760, 221.000], ["M9", 232.760, 225.000], ["M9", 232.760, 229.000], ["M9", 232.760, 233.000], ["M9", 282.760, 217.000], ["M9", 282.760, 221.000], ["M9", 282.760, 225.000], ["M9", 282.760, 229.000], ["M9", 282.760, 233.000], ["M9", 332.760, 217.000], ["M9", 332.760, 221.000], ["M9", 332.760, 225.000], ["M9", 332.760, 229.000], ["M9", 332.760, 233.000], ["M9", 382.760, 217.000], ["M9", 382.760, 221.000], ["M9", 382.760, 225.000], ["M9", 382.760, 229.000], ["M9", 382.760, 233.000], ["M9", 32.760, 267.000], ["M9", 32.760, 271.000], ["M9", 32.760, 275.000], ["M9", 32.760, 279.000], ["M9", 32.760, 283.000], ["M9", 82.760, 267.000], ["M9", 82.760, 271.000], ["M9", 82.760, 275.000], ["M9", 82.760, 279.000], ["M9", 82.760, 283.000], ["M9", 132.760, 267.000], ["M9", 132.760, 271.000], ["M9", 132.760, 275.000], ["M9", 132.760, 279.000], ["M9", 132.760, 283.000], ["M9", 182.760, 267.000], ["M9", 182.760, 271.000], ["M9", 182.760, 275.000], ["M9", 182.760, 279.000], ["M9", 182.760, 283.000], ["M9", 232.760, 267.000], ["M9", 232.760, 271.000], ["M9", 232.760, 275.000], ["M9", 232.760, 279.000], ["M9", 232.760, 283.000], ["M9", 282.760, 267.000], ["M9", 282.760, 271.000], ["M9", 282.760, 275.000], ["M9", 282.760, 279.000], ["M9", 282.760, 283.000], ["M9", 332.760, 267.000], ["M9", 332.760, 271.000], ["M9", 332.760, 275.000], ["M9", 332.760, 279.000], ["M9", 332.760, 283.000], ["M9", 382.760, 267.000], ["M9", 382.760, 271.000], ["M9", 382.760, 275.000], ["M9", 382.760, 279.000], ["M9", 382.760, 283.000], ["M9", 32.760, 317.000], ["M9", 32.760, 321.000], ["M9", 32.760, 325.000], ["M9", 32.760, 329.000], ["M9", 32.760, 333.000], ["M9", 82.760, 317.000], ["M9", 82.760, 321.000], ["M9", 82.760, 325.000], ["M9", 82.760, 329.000], ["M9", 82.760, 333.000], ["M9", 132.760, 317.000], ["M9", 132.760, 321.000], ["M9", 132.760, 325.000], ["M9", 132.760, 329.000], ["M9", 132.760, 333.000], ["M9", 182.760, 317.000], ["M9", 182.760, 321.000], ["M9", 182.760, 325.000], ["M9", 182.760, 329.000], ["M9", 182.760, 333.000], ["M9", 232.760, 317.000], ["M9", 232.760, 321.000], ["M9", 232.760, 325.000], ["M9", 232.760, 329.000], ["M9", 232.760, 333.000], ["M9", 282.760, 317.000], ["M9", 282.760, 321.000], ["M9", 282.760, 325.000], ["M9", 282.760, 329.000], ["M9", 282.760, 333.000], ["M9", 332.760, 317.000], ["M9", 332.760, 321.000], ["M9", 332.760, 325.000], ["M9", 332.760, 329.000], ["M9", 332.760, 333.000], ["M9", 382.760, 317.000], ["M9", 382.760, 321.000], ["M9", 382.760, 325.000], ["M9", 382.760, 329.000], ["M9", 382.760, 333.000]]
sources.VSS = [["M9", 55.160, 42.000], ["M9", 55.160, 46.000], ["M9", 55.160, 50.000], ["M9", 55.160, 54.000], ["M9", 55.160, 58.000], ["M9", 105.160, 42.000], ["M9", 105.160, 46.000], ["M9", 105.160, 50.000], ["M9", 105.160, 54.000], ["M9", 105.160, 58.000], ["M9", 155.160, 42.000], ["M9", 155.160, 46.000], ["M9", 155.160, 50.000], ["M9", 155.160, 54.000], ["M9", 155.160, 58.000], ["M9", 205.160, 42.000], ["M9", 205.160, 46.000], ["M9", 205.160, 50.000], ["M9", 205.160, 54.000], ["M9", 205.160, 58.000], ["M9", 255.160, 42.000], ["M9", 255.160, 46.000], ["M9", 255.160, 50.000], ["M9", 255.160, 54.000], ["M9", 255.160, 58.000], ["M9", 305.160, 42.000], ["M9", 305.160, 46.000], ["M9", 305.160, 50.000], ["M9", 305.160, 54.000], ["M9", 305.160, 58.000], ["M9", 355.160, 42.000], ["M9", 355.160, 46.000], ["M9", 355.160, 50.000], ["M9", 355.160, 54.000], ["M9", 355.160, 58.000], ["M9", 405.160, 42.000], ["M9", 405.160, 46.000], ["M9", 405.160, 50.000], ["M9", 405.160, 54.000], ["M9", 405.160, 58.000], ["M9", 55.160, 92.000], ["M9", 55.160, 96.000], ["M9", 55.160, 100.000], ["M9", 55.160, 104.000], ["M9", 55.160, 108.000], ["M9", 105.160, 92.000], ["M9", 105.160, 96.000], ["M9", 105.160, 100.000], ["M9", 105.160, 104.000], ["M9", 105.160, 108.000], ["M9", 155.160, 92.000], ["M9", 155.160, 96.000], ["M9", 155.160, 100.000], ["M9", 155.160, 104.000], ["M9", 155.160, 108.000], ["M9", 205.160, 92.000], ["M9", 205.160, 96.000], ["M9", 205.160, 100.000], ["M9", 205.160, 104.000], ["M9", 205.160, 108.000], ["M9", 255.160, 92.000], ["M9", 255.160, 96.000], ["M9", 255.160, 100.000], ["M9", 255.160, 104.000], ["M9", 255.160, 108.000], ["M9", 305.160, 92.000], ["M9", 305.160, 96.000], ["M9", 305.160, 100.000], ["M9", 305.160, 104.000], ["M9", 305.160, 108.000], ["M9", 355.160, 92.000], ["M9", 355.160, 96.000], ["M9", 355.160, 100.000], ["M9", 355.160, 104.000], ["M9", 355.160, 108.000], ["M9", 405.160, 92.000], ["M9", 405.160, 96.000], ["M9", 405.160, 100.000], ["M9", 405.160, 104.000], ["M9", 405.160, 108.000], ["M9", 55.160, 142.000], ["M9", 55.160, 146.000], ["M9", 55.160, 150.000], ["M9", 55.160, 154.000], ["M9", 55.160, 158.000], ["M9", 105.160, 142.000], ["M9", 105.160, 146.000], ["M9", 105.160, 150.000], ["M9", 105.160, 154.000], ["M9", 105.160, 158.000], ["M9", 155.160, 142.000], ["M9", 155.160, 146.000], ["M9", 155.160, 150.000], ["M9", 155.160, 154.000], ["M9", 155.160, 158.000], ["M9", 205.160, 142.000], ["M9", 205.160, 146.000], ["M9", 205.160, 150.000], ["M9", 205.160, 154.000], ["M9", 205.160, 158.000], ["M9", 255.160, 142.000], ["M9", 255.160, 146.000], ["M9", 255.160, 150.000], ["M9", 255.160, 154.000], ["M9", 255.160, 158.000], ["M9", 305.160, 142.000], ["M9", 305.160, 146.000], ["M9", 305.160, 150.000], ["M9", 305.160, 154.000], ["M9", 305.160, 158.000], ["M9", 355.160, 142.000], ["M9", 355.160, 146.000], ["M9", 355.160, 150.000], ["M9", 355.160, 154.000], ["M9", 355.160, 158.000], ["M9", 405.160, 142.000], ["M9", 405.160, 146.000], ["M9", 405.160, 150.000], ["M9", 405.160, 154.000], ["M9", 405.160, 158.000], ["M9", 55.160, 192.000], ["M9", 55.160, 196.000], ["M9", 55.160, 200.000], ["M9", 55.160, 204.000], ["M9", 55.160, 208.000], ["M9", 105.160, 192.000], ["M9", 105.160, 196.000], ["M9", 105.160, 200.000], ["M9", 105.160, 204.000], ["M9", 105.160, 208.000], ["M9", 155.160, 192.000], ["M9", 155.160, 196.000], ["M9", 155.160, 200.000], ["M9", 155.160, 204.000], ["M9", 155.160, 208.000], ["M9", 205.160, 192.000], ["M9", 205.160, 196.000], ["M9", 205.160, 200.000], ["M9", 205.160, 204.000], ["M9", 205.160, 208.000], ["M9", 255.160, 192.000], ["M9", 255.160, 196.000], ["M9", 255.160, 200.000], ["M9", 255.160, 204.000], ["M9", 255.160, 208.000], ["M9", 305.160, 192.000], ["M9", 305.160, 196.000], ["M9", 305.160, 200.000], ["M9", 305.160, 204.000], ["M9", 305.160, 208.000], ["M9", 355.160, 192.000], ["M9", 355.160, 196.000], ["M9", 355.160, 200.000], ["M9", 355.160, 204.000], ["M9", 355.160, 208.000], ["M9", 405.160, 192.000], ["M9", 405.160, 196.000], ["M9", 405.160, 200.000], ["M9", 405.160, 204.000], ["M9", 405.160, 208.000], ["M9", 55.160, 242.000], ["M9", 55.160, 246.000], ["M9", 55.160, 250.000], ["M9", 55.160, 254.000], ["M9", 55.160, 258.000], ["M9", 105.160, 242.000], ["M9", 105.160, 246.000], ["M9", 105.160, 250.000], ["M9", 105.160, 254.000], ["M9", 105.160, 258.000], ["M9", 155.160, 242.000], ["M9", 155.160, 246.000], ["M9", 155.160, 250.000], ["M9", 155.160, 254.000], ["M9", 155.160, 258.000], ["M9", 205.160, 242.000], ["M9", 205.160, 246.000], ["M9", 205.160, 250.000], ["M9", 205.160, 254.000], ["M9", 205.160, 258.000], ["M9", 255.160, 242.000], ["M9", 255.160, 246.000], ["M9", 255.160, 250.000], ["M9", 255.160, 254.000], ["M9", 255.160, 258.000], ["M9", 305.160, 242.000], ["M9", 305.160, 246.000], ["M9", 305.160, 250.000], ["M9", 305.160, 254.000], ["M9", 305.160, 258.000], ["M9", 355.160, 242.000], ["M9", 355.160, 246.000], ["M9", 355.160, 250.000], ["M9", 355.160, 254.000], ["M9", 355.160, 258.000], ["M9", 405.160, 242.000], ["M9", 405.160, 246.000], ["M9", 405.160, 250.000], ["M9", 405.160, 254.000], ["M9", 405.160, 258.000], ["M9", 55.160, 292.000], ["M9", 55.160, 296.000], ["M9", 55.160, 300.000], ["M9", 55.160, 304.000], ["M9", 55.160, 308.000], ["M9", 105.160, 292.000], ["M9", 105.160, 296.000], ["M9", 105.160, 300.000], ["M9", 105.160, 304.000], ["M9", 105.160, 308.000], ["M9", 155.160, 292.000], ["M9", 155.160, 296.000], ["M9", 155.160, 300.000], ["M9", 155.160, 304.000], ["M9", 155.160, 308.000], ["M9", 205.160, 292.000], ["M9", 205.160, 296.000], ["M9", 205.160, 300.000], ["M9", 205.160, 304.000], ["M9", 205.160, 308.000], ["M9", 255.160, 292.000], ["M9", 255.160, 296.000], ["M9", 255.160, 300.000], ["M9", 255.160, 304.000], ["M9", 255.160, 308.000], ["M9", 305.160, 292.000], ["M9", 305.160, 296.000], ["M9", 305.160, 300.000], ["M9", 305.160, 304.000], ["M9", 305.160, 308.000], ["M9", 355.160, 292.000], ["M9", 355.160, 296.000], ["M9", 355.160, 300.000], ["M9", 355.160, 304.000], ["M9", 355.160, 308.000], ["M9", 405.160, 292.000], ["M9", 405.160, 296.000], ["M9", 405.160, 300.000], ["M9", 405.160, 304.000], ["M9", 405.160, 308.000], ["M9", 55.160, 342.000], ["M9", 55.160, 346.000], ["M9", 55.160, 350.000], ["M9", 105.160, 342.000], ["M9", 105.160, 346.000], ["M9", 105.160, 350.000], ["M9", 155.160, 342.000], ["M9", 155.160, 346.000], ["M9", 155.160, 350.000], ["M9", 205.160, 342.000], ["M9", 205.160, 346.000], ["M9", 205.160, 350.000], ["M9", 255.160, 342.000], ["M9", 255.160, 346.000], ["M9", 255.160, 350.000], ["M9", 305.160, 342.000], ["M9", 305.160, 346.000], ["M9", 305.160, 350.000], ["M9", 355.160, 342.000], ["M9", 355.160, 346.000], ["M9", 355.160, 350.000], ["M9", 405.160, 342.000], ["M9", 405.160, 346.000], ["M9", 405.160, 350.000]]
