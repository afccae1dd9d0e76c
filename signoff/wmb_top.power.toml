# Bump feed points of the top's grid, written by flow/top/power.tcl from the floorplan
[power]
sources.VDD = [["M9", 20.260, 17.000], ["M9", 20.260, 21.000], ["M9", 20.260, 25.000], ["M9", 20.260, 29.000], ["M9", 20.260, 33.000], ["M9", 70.260, 17.000], ["M9", 70.260, 21.000], ["M9", 70.260, 25.000], ["M9", 70.260, 29.000], ["M9", 70.260, 33.000], ["M9", 120.260, 17.000], ["M9", 120.260, 21.000], ["M9", 120.260, 25.000], ["M9", 120.260, 29.000], ["M9", 120.260, 33.000], ["M9", 170.260, 17.000], ["M9", 170.260, 21.000], ["M9", 170.260, 25.000], ["M9", 170.260, 29.000], ["M9", 170.260, 33.000], ["M9", 220.260, 17.000], ["M9", 220.260, 21.000], ["M9", 220.260, 25.000], ["M9", 220.260, 29.000], ["M9", 220.260, 33.000], ["M9", 270.260, 17.000], ["M9", 270.260, 21.000], ["M9", 270.260, 25.000], ["M9", 270.260, 29.000], ["M9", 270.260, 33.000], ["M9", 320.260, 17.000], ["M9", 320.260, 21.000], ["M9", 320.260, 25.000], ["M9", 320.260, 29.000], ["M9", 320.260, 33.000], ["M9", 370.260, 17.000], ["M9", 370.260, 21.000], ["M9", 370.260, 25.000], ["M9", 370.260, 29.000], ["M9", 370.260, 33.000], ["M9", 20.260, 67.000], ["M9", 20.260, 71.000], ["M9", 20.260, 75.000], ["M9", 20.260, 79.000], ["M9", 20.260, 83.000], ["M9", 70.260, 67.000], ["M9", 70.260, 71.000], ["M9", 70.260, 75.000], ["M9", 70.260, 79.000], ["M9", 70.260, 83.000], ["M9", 120.260, 67.000], ["M9", 120.260, 71.000], ["M9", 120.260, 75.000], ["M9", 120.260, 79.000], ["M9", 120.260, 83.000], ["M9", 170.260, 67.000], ["M9", 170.260, 71.000], ["M9", 170.260, 75.000], ["M9", 170.260, 79.000], ["M9", 170.260, 83.000], ["M9", 220.260, 67.000], ["M9", 220.260, 71.000], ["M9", 220.260, 75.000], ["M9", 220.260, 79.000], ["M9", 220.260, 83.000], ["M9", 270.260, 67.000], ["M9", 270.260, 71.000], ["M9", 270.260, 75.000], ["M9", 270.260, 79.000], ["M9", 270.260, 83.000], ["M9", 320.260, 67.000], ["M9", 320.260, 71.000], ["M9", 320.260, 75.000], ["M9", 320.260, 79.000], ["M9", 320.260, 83.000], ["M9", 370.260, 67.000], ["M9", 370.260, 71.000], ["M9", 370.260, 75.000], ["M9", 370.260, 79.000], ["M9", 370.260, 83.000], ["M9", 20.260, 117.000], ["M9", 20.260, 121.000], ["M9", 20.260, 125.000], ["M9", 20.260, 129.000], ["M9", 20.260, 133.000], ["M9", 70.260, 117.000], ["M9", 70.260, 121.000], ["M9", 70.260, 125.000], ["M9", 70.260, 129.000], ["M9", 70.260, 133.000], ["M9", 120.260, 117.000], ["M9", 120.260, 121.000], ["M9", 120.260, 125.000], ["M9", 120.260, 129.000], ["M9", 120.260, 133.000], ["M9", 170.260, 117.000], ["M9", 170.260, 121.000], ["M9", 170.260, 125.000], ["M9", 170.260, 129.000], ["M9", 170.260, 133.000], ["M9", 220.260, 117.000], ["M9", 220.260, 121.000], ["M9", 220.260, 125.000], ["M9", 220.260, 129.000], ["M9", 220.260, 133.000], ["M9", 270.260, 117.000], ["M9", 270.260, 121.000], ["M9", 270.260, 125.000], ["M9", 270.260, 129.000], ["M9", 270.260, 133.000], ["M9", 320.260, 117.000], ["M9", 320.260, 121.000], ["M9", 320.260, 125.000], ["M9", 320.260, 129.000], ["M9", 320.260, 133.000], ["M9", 370.260, 117.000], ["M9", 370.260, 121.000], ["M9", 370.260, 125.000], ["M9", 370.260, 129.000], ["M9", 370.260, 133.000], ["M9", 20.260, 167.000], ["M9", 20.260, 171.000], ["M9", 20.260, 175.000], ["M9", 20.260, 179.000], ["M9", 20.260, 183.000], ["M9", 70.260, 167.000], ["M9", 70.260, 171.000], ["M9", 70.260, 175.000], ["M9", 70.260, 179.000], ["M9", 70.260, 183.000], ["M9", 120.260, 167.000], ["M9", 120.260, 171.000], ["M9", 120.260, 175.000], ["M9", 120.260, 179.000], ["M9", 120.260, 183.000], ["M9", 170.260, 167.000], ["M9", 170.260, 171.000], ["M9", 170.260, 175.000], ["M9", 170.260, 179.000], ["M9", 170.260, 183.000], ["M9", 220.260, 167.000], ["M9", 220.260, 171.000], ["M9", 220.260, 175.000], ["M9", 220.260, 179.000], ["M9", 220.260, 183.000], ["M9", 270.260, 167.000], ["M9", 270.260, 171.000], ["M9", 270.260, 175.000], ["M9", 270.260, 179.000], ["M9", 270.260, 183.000], ["M9", 320.260, 167.000], ["M9", 320.260, 171.000], ["M9", 320.260, 175.000], ["M9", 320.260, 179.000], ["M9", 320.260, 183.000], ["M9", 370.260, 167.000], ["M9", 370.260, 171.000], ["M9", 370.260, 175.000], ["M9", 370.260, 179.000], ["M9", 370.260, 183.000], ["M9", 20.260, 217.000], ["M9", 20.260, 221.000], ["M9", 20.260, 225.000], ["M9", 20.260, 229.000], ["M9", 20.260, 233.000], ["M9", 70.260, 217.000], ["M9", 70.260, 221.000], ["M9", 70.260, 225.000], ["M9", 70.260, 229.000], ["M9", 70.260, 233.000], ["M9", 120.260, 217.000], ["M9", 120.260, 221.000], ["M9", 120.260, 225.000], ["M9", 120.260, 229.000], ["M9", 120.260, 233.000], ["M9", 170.260, 217.000], ["M9", 170.260, 221.000], ["M9", 170.260, 225.000], ["M9", 170.260, 229.000], ["M9", 170.260, 233.000], ["M9", 220.260, 217.000], ["M9", 220.260, 221.000], ["M9", 220.260, 225.000], ["M9", 220.260, 229.000], ["M9", 220.260, 233.000], ["M9", 270.260, 217.000], ["M9", 270.260, 221.000], ["M9", 270.260, 225.000], ["M9", 270.260, 229.000], ["M9", 270.260, 233.000], ["M9", 320.260, 217.000], ["M9", 320.260, 221.000], ["M9", 320.260, 225.000], ["M9", 320.260, 229.000], ["M9", 320.260, 233.000], ["M9", 370.260, 217.000], ["M9", 370.260, 221.000], ["M9", 370.260, 225.000], ["M9", 370.260, 229.000], ["M9", 370.260, 233.000], ["M9", 20.260, 267.000], ["M9", 20.260, 271.000], ["M9", 20.260, 275.000], ["M9", 20.260, 279.000], ["M9", 20.260, 283.000], ["M9", 70.260, 267.000], ["M9", 70.260, 271.000], ["M9", 70.260, 275.000], ["M9", 70.260, 279.000], ["M9", 70.260, 283.000], ["M9", 120.260, 267.000], ["M9", 120.260, 271.000], ["M9", 120.260, 275.000], ["M9", 120.260, 279.000], ["M9", 120.260, 283.000], ["M9", 170.260, 267.000], ["M9", 170.260, 271.000], ["M9", 170.260, 275.000], ["M9", 170.260, 279.000], ["M9", 170.260, 283.000], ["M9", 220.260, 267.000], ["M9", 220.260, 271.000], ["M9", 220.260, 275.000], ["M9", 220.260, 279.000], ["M9", 220.260, 283.000], ["M9", 270.260, 267.000], ["M9", 270.260, 271.000], ["M9", 270.260, 275.000], ["M9", 270.260, 279.000], ["M9", 270.260, 283.000], ["M9", 320.260, 267.000], ["M9", 320.260, 271.000], ["M9", 320.260, 275.000], ["M9", 320.260, 279.000], ["M9", 320.260, 283.000], ["M9", 370.260, 267.000], ["M9", 370.260, 271.000], ["M9", 370.260, 275.000], ["M9", 370.260, 279.000], ["M9", 370.260, 283.000], ["M9", 20.260, 317.000], ["M9", 20.260, 321.000], ["M9", 20.260, 325.000], ["M9", 20.260, 329.000], ["M9", 20.260, 333.000], ["M9", 70.260, 317.000], ["M9", 70.260, 321.000], ["M9", 70.260, 325.000], ["M9", 70.260, 329.000], ["M9", 70.260, 333.000], ["M9", 120.260, 317.000], ["M9", 120.260, 321.000], ["M9", 120.260, 325.000], ["M9", 120.260, 329.000], ["M9", 120.260, 333.000], ["M9", 170.260, 317.000], ["M9", 170.260, 321.000], ["M9", 170.260, 325.000], ["M9", 170.260, 329.000], ["M9", 170.260, 333.000], ["M9", 220.260, 317.000], ["M9", 220.260, 321.000], ["M9", 220.260, 325.000], ["M9", 220.260, 329.000], ["M9", 220.260, 333.000], ["M9", 270.260, 317.000], ["M9", 270.260, 321.000], ["M9", 270.260, 325.000], ["M9", 270.260, 329.000], ["M9", 270.260, 333.000], ["M9", 320.260, 317.000], ["M9", 320.260, 321.000], ["M9", 320.260, 325.000], ["M9", 320.260, 329.000], ["M9", 320.260, 333.000], ["M9", 370.260, 317.000], ["M9", 370.260, 321.000], ["M9", 370.260, 325.000], ["M9", 370.260, 329.000], ["M9", 370.260, 333.000]]
sources.VSS = [["M9", 55.160, 42.000], ["M9", 55.160, 46.000], ["M9", 55.160, 50.000], ["M9", 55.160, 54.000], ["M9", 55.160, 58.000], ["M9", 105.160, 42.000], ["M9", 105.160, 46.000], ["M9", 105.160, 50.000], ["M9", 105.160, 54.000], ["M9", 105.160, 58.000], ["M9", 155.160, 42.000], ["M9", 155.160, 46.000], ["M9", 155.160, 50.000], ["M9", 155.160, 54.000], ["M9", 155.160, 58.000], ["M9", 205.160, 42.000], ["M9", 205.160, 46.000], ["M9", 205.160, 50.000], ["M9", 205.160, 54.000], ["M9", 205.160, 58.000], ["M9", 255.160, 42.000], ["M9", 255.160, 46.000], ["M9", 255.160, 50.000], ["M9", 255.160, 54.000], ["M9", 255.160, 58.000], ["M9", 305.160, 42.000], ["M9", 305.160, 46.000], ["M9", 305.160, 50.000], ["M9", 305.160, 54.000], ["M9", 305.160, 58.000], ["M9", 355.160, 42.000], ["M9", 355.160, 46.000], ["M9", 355.160, 50.000], ["M9", 355.160, 54.000], ["M9", 355.160, 58.000], ["M9", 405.160, 42.000], ["M9", 405.160, 46.000], ["M9", 405.160, 50.000], ["M9", 405.160, 54.000], ["M9", 405.160, 58.000], ["M9", 55.160, 92.000], ["M9", 55.160, 96.000], ["M9", 55.160, 100.000], ["M9", 55.160, 104.000], ["M9", 55.160, 108.000], ["M9", 105.160, 92.000], ["M9", 105.160, 96.000], ["M9", 105.160, 100.000], ["M9", 105.160, 104.000], ["M9", 105.160, 108.000], ["M9", 155.160, 92.000], ["M9", 155.160, 96.000], ["M9", 155.160, 100.000], ["M9", 155.160, 104.000], ["M9", 155.160, 108.000], ["M9", 205.160, 92.000], ["M9", 205.160, 96.000], ["M9", 205.160, 100.000], ["M9", 205.160, 104.000], ["M9", 205.160, 108.000], ["M9", 255.160, 92.000], ["M9", 255.160, 96.000], ["M9", 255.160, 100.000], ["M9", 255.160, 104.000], ["M9", 255.160, 108.000], ["M9", 305.160, 92.000], ["M9", 305.160, 96.000], ["M9", 305.160, 100.000], ["M9", 305.160, 104.000], ["M9", 305.160, 108.000], ["M9", 355.160, 92.000], ["M9", 355.160, 96.000], ["M9", 355.160, 100.000], ["M9", 355.160, 104.000], ["M9", 355.160, 108.000], ["M9", 405.160, 92.000], ["M9", 405.160, 96.000], ["M9", 405.160, 100.000], ["M9", 405.160, 104.000], ["M9", 405.160, 108.000], ["M9", 55.160, 142.000], ["M9", 55.160, 146.000], ["M9", 55.160, 150.000], ["M9", 55.160, 154.000], ["M9", 55.160, 158.000], ["M9", 105.160, 142.000], ["M9", 105.160, 146.000], ["M9", 105.160, 150.000], ["M9", 105.160, 154.000], ["M9", 105.160, 158.000], ["M9", 155.160, 142.000], ["M9", 155.160, 146.000], ["M9", 155.160, 150.000], ["M9", 155.160, 154.000], ["M9", 155.160, 158.000], ["M9", 205.160, 142.000], ["M9", 205.160, 146.000], ["M9", 205.160, 150.000], ["M9", 205.160, 154.000], ["M9", 205.160, 158.000], ["M9", 255.160, 142.000], ["M9", 255.160, 146.000], ["M9", 255.160, 150.000], ["M9", 255.160, 154.000], ["M9", 255.160, 158.000], ["M9", 305.160, 142.000], ["M9", 305.160, 146.000], ["M9", 305.160, 150.000], ["M9", 305.160, 154.000], ["M9", 305.160, 158.000], ["M9", 355.160, 142.000], ["M9", 355.160, 146.000], ["M9", 355.160, 150.000], ["M9", 355.160, 154.000], ["M9", 355.160, 158.000], ["M9", 405.160, 142.000], ["M9", 405.160, 146.000], ["M9", 405.160, 150.000], ["M9", 405.160, 154.000], ["M9", 405.160, 158.000], ["M9", 55.160, 192.000], ["M9", 55.160, 196.000], ["M9", 55.160, 200.000], ["M9", 55.160, 204.000], ["M9", 55.160, 208.000], ["M9", 105.160, 192.000], ["M9", 105.160, 196.000], ["M9", 105.160, 200.000], ["M9", 105.160, 204.000], ["M9", 105.160, 208.000], ["M9", 155.160, 192.000], ["M9", 155.160, 196.000], ["M9", 155.160, 200.000], ["M9", 155.160, 204.000], ["M9", 155.160, 208.000], ["M9", 205.160, 192.000], ["M9", 205.160, 196.000], ["M9", 205.160, 200.000], ["M9", 205.160, 204.000], ["M9", 205.160, 208.000], ["M9", 255.160, 192.000], ["M9", 255.160, 196.000], ["M9", 255.160, 200.000], ["M9", 255.160, 204.000], ["M9", 255.160, 208.000], ["M9", 305.160, 192.000], ["M9", 305.160, 196.000], ["M9", 305.160, 200.000], ["M9", 305.160, 204.000], ["M9", 305.160, 208.000], ["M9", 355.160, 192.000], ["M9", 355.160, 196.000], ["M9", 355.160, 200.000], ["M9", 355.160, 204.000], ["M9", 355.160, 208.000], ["M9", 405.160, 192.000], ["M9", 405.160, 196.000], ["M9", 405.160, 200.000], ["M9", 405.160, 204.000], ["M9", 405.160, 208.000], ["M9", 55.160, 242.000], ["M9", 55.160, 246.000], ["M9", 55.160, 250.000], ["M9", 55.160, 254.000], ["M9", 55.160, 258.000], ["M9", 105.160, 242.000], ["M9", 105.160, 246.000], ["M9", 105.160, 250.000], ["M9", 105.160, 254.000], ["M9", 105.160, 258.000], ["M9", 155.160, 242.000], ["M9", 155.160, 246.000], ["M9", 155.160, 250.000], ["M9", 155.160, 254.000], ["M9", 155.160, 258.000], ["M9", 205.160, 242.000], ["M9", 205.160, 246.000], ["M9", 205.160, 250.000], ["M9", 205.160, 254.000], ["M9", 205.160, 258.000], ["M9", 255.160, 242.000], ["M9", 255.160, 246.000], ["M9", 255.160, 250.000], ["M9", 255.160, 254.000], ["M9", 255.160, 258.000], ["M9", 305.160, 242.000], ["M9", 305.160, 246.000], ["M9", 305.160, 250.000], ["M9", 305.160, 254.000], ["M9", 305.160, 258.000], ["M9", 355.160, 242.000], ["M9", 355.160, 246.000], ["M9", 355.160, 250.000], ["M9", 355.160, 254.000], ["M9", 355.160, 258.000], ["M9", 405.160, 242.000], ["M9", 405.160, 246.000], ["M9", 405.160, 250.000], ["M9", 405.160, 254.000], ["M9", 405.160, 258.000], ["M9", 55.160, 292.000], ["M9", 55.160, 296.000], ["M9", 55.160, 300.000], ["M9", 55.160, 304.000], ["M9", 55.160, 308.000], ["M9", 105.160, 292.000], ["M9", 105.160, 296.000], ["M9", 105.160, 300.000], ["M9", 105.160, 304.000], ["M9", 105.160, 308.000], ["M9", 155.160, 292.000], ["M9", 155.160, 296.000], ["M9", 155.160, 300.000], ["M9", 155.160, 304.000], ["M9", 155.160, 308.000], ["M9", 205.160, 292.000], ["M9", 205.160, 296.000], ["M9", 205.160, 300.000], ["M9", 205.160, 304.000], ["M9", 205.160, 308.000], ["M9", 255.160, 292.000], ["M9", 255.160, 296.000], ["M9", 255.160, 300.000], ["M9", 255.160, 304.000], ["M9", 255.160, 308.000], ["M9", 305.160, 292.000], ["M9", 305.160, 296.000], ["M9", 305.160, 300.000], ["M9", 305.160, 304.000], ["M9", 305.160, 308.000], ["M9", 355.160, 292.000], ["M9", 355.160, 296.000], ["M9", 355.160, 300.000], ["M9", 355.160, 304.000], ["M9", 355.160, 308.000], ["M9", 405.160, 292.000], ["M9", 405.160, 296.000], ["M9", 405.160, 300.000], ["M9", 405.160, 304.000], ["M9", 405.160, 308.000], ["M9", 55.160, 342.000], ["M9", 55.160, 346.000], ["M9", 55.160, 350.000], ["M9", 105.160, 342.000], ["M9", 105.160, 346.000], ["M9", 105.160, 350.000], ["M9", 155.160, 342.000], ["M9", 155.160, 346.000], ["M9", 155.160, 350.000], ["M9", 205.160, 342.000], ["M9", 205.160, 346.000], ["M9", 205.160, 350.000], ["M9", 255.160, 342.000], ["M9", 255.160, 346.000], ["M9", 255.160, 350.000], ["M9", 305.160, 342.000], ["M9", 305.160, 346.000], ["M9", 305.160, 350.000], ["M9", 355.160, 342.000], ["M9", 355.160, 346.000], ["M9", 355.160, 350.000], ["M9", 405.160, 342.000], ["M9", 405.160, 346.000], ["M9", 405.160, 350.000]]
