# Written by the top floorplan (flow/muon_sorter/pdn.tcl) from its mesh. Copied to signoff/ for sign-off.
[power]
sources.VDD = [["M9", 28.720, 20.415], ["M9", 28.720, 25.415], ["M9", 28.720, 30.415], ["M9", 31.320, 20.415], ["M9", 31.320, 25.415], ["M9", 31.320, 30.415], ["M9", 122.320, 20.415], ["M9", 122.320, 25.415], ["M9", 122.320, 30.415], ["M9", 132.720, 20.415], ["M9", 132.720, 25.415], ["M9", 132.720, 30.415], ["M9", 135.320, 20.415], ["M9", 135.320, 25.415], ["M9", 135.320, 30.415], ["M9", 223.720, 20.415], ["M9", 223.720, 25.415], ["M9", 223.720, 30.415], ["M9", 226.320, 20.415], ["M9", 226.320, 25.415], ["M9", 226.320, 30.415], ["M9", 327.720, 20.415], ["M9", 327.720, 25.415], ["M9", 327.720, 30.415], ["M9", 330.320, 20.415], ["M9", 330.320, 25.415], ["M9", 330.320, 30.415], ["M9", 28.720, 120.415], ["M9", 28.720, 125.415], ["M9", 28.720, 130.415], ["M9", 31.320, 120.415], ["M9", 31.320, 125.415], ["M9", 31.320, 130.415], ["M9", 70.320, 120.415], ["M9", 70.320, 125.415], ["M9", 70.320, 130.415], ["M9", 80.720, 120.415], ["M9", 80.720, 125.415], ["M9", 80.720, 130.415], ["M9", 83.320, 120.415], ["M9", 83.320, 125.415], ["M9", 83.320, 130.415], ["M9", 122.320, 120.415], ["M9", 122.320, 125.415], ["M9", 122.320, 130.415], ["M9", 132.720, 120.415], ["M9", 132.720, 125.415], ["M9", 132.720, 130.415], ["M9", 135.320, 120.415], ["M9", 135.320, 125.415], ["M9", 135.320, 130.415], ["M9", 171.720, 120.415], ["M9", 171.720, 125.415], ["M9", 171.720, 130.415], ["M9", 174.320, 120.415], ["M9", 174.320, 125.415], ["M9", 174.320, 130.415], ["M9", 184.720, 120.415], ["M9", 184.720, 125.415], ["M9", 184.720, 130.415], ["M9", 223.720, 120.415], ["M9", 223.720, 125.415], ["M9", 223.720, 130.415], ["M9", 226.320, 120.415], ["M9", 226.320, 125.415], ["M9", 226.320, 130.415], ["M9", 275.720, 120.415], ["M9", 275.720, 125.415], ["M9", 275.720, 130.415], ["M9", 278.320, 120.415], ["M9", 278.320, 125.415], ["M9", 278.320, 130.415], ["M9", 327.720, 120.415], ["M9", 327.720, 125.415], ["M9", 327.720, 130.415], ["M9", 330.320, 120.415], ["M9", 330.320, 125.415], ["M9", 330.320, 130.415], ["M9", 379.720, 120.415], ["M9", 379.720, 125.415], ["M9", 379.720, 130.415], ["M9", 382.320, 120.415], ["M9", 382.320, 125.415], ["M9", 382.320, 130.415], ["M9", 28.720, 220.415], ["M9", 28.720, 225.415], ["M9", 28.720, 230.415], ["M9", 31.320, 220.415], ["M9", 31.320, 225.415], ["M9", 31.320, 230.415], ["M9", 122.320, 220.415], ["M9", 122.320, 225.415], ["M9", 122.320, 230.415], ["M9", 132.720, 220.415], ["M9", 132.720, 225.415], ["M9", 132.720, 230.415], ["M9", 135.320, 220.415], ["M9", 135.320, 225.415], ["M9", 135.320, 230.415], ["M9", 223.720, 220.415], ["M9", 223.720, 225.415], ["M9", 223.720, 230.415], ["M9", 226.320, 220.415], ["M9", 226.320, 225.415], ["M9", 226.320, 230.415], ["M9", 327.720, 220.415], ["M9", 327.720, 225.415], ["M9", 327.720, 230.415], ["M9", 330.320, 220.415], ["M9", 330.320, 225.415], ["M9", 330.320, 230.415]]
sources.VDD_DISP = [["M9", 75.520, 70.415], ["M9", 75.520, 75.415], ["M9", 75.520, 80.415], ["M9", 179.520, 70.415], ["M9", 179.520, 75.415], ["M9", 179.520, 80.415], ["M9", 270.520, 70.415], ["M9", 270.520, 75.415], ["M9", 270.520, 80.415], ["M9", 283.520, 70.415], ["M9", 283.520, 75.415], ["M9", 283.520, 80.415], ["M9", 374.520, 70.415], ["M9", 374.520, 75.415], ["M9", 374.520, 80.415], ["M9", 75.520, 170.415], ["M9", 75.520, 175.415], ["M9", 75.520, 180.415], ["M9", 179.520, 170.415], ["M9", 179.520, 175.415], ["M9", 179.520, 180.415], ["M9", 270.520, 170.415], ["M9", 270.520, 175.415], ["M9", 270.520, 180.415], ["M9", 283.520, 170.415], ["M9", 283.520, 175.415], ["M9", 283.520, 180.415], ["M9", 374.520, 170.415], ["M9", 374.520, 175.415], ["M9", 374.520, 180.415]]
sources.VSS = [["M9", 72.920, 20.415], ["M9", 72.920, 25.415], ["M9", 72.920, 30.415], ["M9", 78.120, 20.415], ["M9", 78.120, 25.415], ["M9", 78.120, 30.415], ["M9", 85.920, 20.415], ["M9", 85.920, 25.415], ["M9", 85.920, 30.415], ["M9", 176.920, 20.415], ["M9", 176.920, 25.415], ["M9", 176.920, 30.415], ["M9", 182.120, 20.415], ["M9", 182.120, 25.415], ["M9", 182.120, 30.415], ["M9", 273.120, 20.415], ["M9", 273.120, 25.415], ["M9", 273.120, 30.415], ["M9", 280.920, 20.415], ["M9", 280.920, 25.415], ["M9", 280.920, 30.415], ["M9", 286.120, 20.415], ["M9", 286.120, 25.415], ["M9", 286.120, 30.415], ["M9", 371.920, 20.415], ["M9", 371.920, 25.415], ["M9", 371.920, 30.415], ["M9", 377.120, 20.415], ["M9", 377.120, 25.415], ["M9", 377.120, 30.415], ["M9", 384.920, 20.415], ["M9", 384.920, 25.415], ["M9", 384.920, 30.415], ["M9", 20.920, 70.415], ["M9", 20.920, 75.415], ["M9", 20.920, 80.415], ["M9", 26.120, 70.415], ["M9", 26.120, 75.415], ["M9", 26.120, 80.415], ["M9", 33.920, 70.415], ["M9", 33.920, 75.415], ["M9", 33.920, 80.415], ["M9", 124.920, 70.415], ["M9", 124.920, 75.415], ["M9", 124.920, 80.415], ["M9", 130.120, 70.415], ["M9", 130.120, 75.415], ["M9", 130.120, 80.415], ["M9", 221.120, 70.415], ["M9", 221.120, 75.415], ["M9", 221.120, 80.415], ["M9", 228.920, 70.415], ["M9", 228.920, 75.415], ["M9", 228.920, 80.415], ["M9", 234.120, 70.415], ["M9", 234.120, 75.415], ["M9", 234.120, 80.415], ["M9", 325.120, 70.415], ["M9", 325.120, 75.415], ["M9", 325.120, 80.415], ["M9", 332.920, 70.415], ["M9", 332.920, 75.415], ["M9", 332.920, 80.415], ["M9", 20.920, 170.415], ["M9", 20.920, 175.415], ["M9", 20.920, 180.415], ["M9", 26.120, 170.415], ["M9", 26.120, 175.415], ["M9", 26.120, 180.415], ["M9", 33.920, 170.415], ["M9", 33.920, 175.415], ["M9", 33.920, 180.415], ["M9", 124.920, 170.415], ["M9", 124.920, 175.415], ["M9", 124.920, 180.415], ["M9", 130.120, 170.415], ["M9", 130.120, 175.415], ["M9", 130.120, 180.415], ["M9", 221.120, 170.415], ["M9", 221.120, 175.415], ["M9", 221.120, 180.415], ["M9", 228.920, 170.415], ["M9", 228.920, 175.415], ["M9", 228.920, 180.415], ["M9", 234.120, 170.415], ["M9", 234.120, 175.415], ["M9", 234.120, 180.415], ["M9", 325.120, 170.415], ["M9", 325.120, 175.415], ["M9", 325.120, 180.415], ["M9", 332.920, 170.415], ["M9", 332.920, 175.415], ["M9", 332.920, 180.415], ["M9", 72.920, 220.415], ["M9", 72.920, 225.415], ["M9", 72.920, 230.415], ["M9", 78.120, 220.415], ["M9", 78.120, 225.415], ["M9", 78.120, 230.415], ["M9", 85.920, 220.415], ["M9", 85.920, 225.415], ["M9", 85.920, 230.415], ["M9", 176.920, 220.415], ["M9", 176.920, 225.415], ["M9", 176.920, 230.415], ["M9", 182.120, 220.415], ["M9", 182.120, 225.415], ["M9", 182.120, 230.415], ["M9", 273.120, 220.415], ["M9", 273.120, 225.415], ["M9", 273.120, 230.415], ["M9", 280.920, 220.415], ["M9", 280.920, 225.415], ["M9", 280.920, 230.415], ["M9", 286.120, 220.415], ["M9", 286.120, 225.415], ["M9", 286.120, 230.415], ["M9", 371.920, 220.415], ["M9", 371.920, 225.415], ["M9", 371.920, 230.415], ["M9", 377.120, 220.415], ["M9", 377.120, 225.415], ["M9", 377.120, 230.415], ["M9", 384.920, 220.415], ["M9", 384.920, 225.415], ["M9", 384.920, 230.415]]
