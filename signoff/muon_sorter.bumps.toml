# Written by the top floorplan (flow/muon_sorter/pdn.tcl) from its mesh. Copied to signoff/ for sign-off.
[power]
sources.VDD = [["M9", 28.720, 19.470], ["M9", 28.720, 24.470], ["M9", 28.720, 29.470], ["M9", 31.320, 19.470], ["M9", 31.320, 24.470], ["M9", 31.320, 29.470], ["M9", 122.320, 19.470], ["M9", 122.320, 24.470], ["M9", 122.320, 29.470], ["M9", 132.720, 19.470], ["M9", 132.720, 24.470], ["M9", 132.720, 29.470], ["M9", 135.320, 19.470], ["M9", 135.320, 24.470], ["M9", 135.320, 29.470], ["M9", 223.720, 19.470], ["M9", 223.720, 24.470], ["M9", 223.720, 29.470], ["M9", 226.320, 19.470], ["M9", 226.320, 24.470], ["M9", 226.320, 29.470], ["M9", 327.720, 19.470], ["M9", 327.720, 24.470], ["M9", 327.720, 29.470], ["M9", 330.320, 19.470], ["M9", 330.320, 24.470], ["M9", 330.320, 29.470], ["M9", 28.720, 119.470], ["M9", 28.720, 124.470], ["M9", 28.720, 129.470], ["M9", 31.320, 119.470], ["M9", 31.320, 124.470], ["M9", 31.320, 129.470], ["M9", 70.320, 119.470], ["M9", 70.320, 124.470], ["M9", 70.320, 129.470], ["M9", 80.720, 119.470], ["M9", 80.720, 124.470], ["M9", 80.720, 129.470], ["M9", 83.320, 119.470], ["M9", 83.320, 124.470], ["M9", 83.320, 129.470], ["M9", 122.320, 119.470], ["M9", 122.320, 124.470], ["M9", 122.320, 129.470], ["M9", 132.720, 119.470], ["M9", 132.720, 124.470], ["M9", 132.720, 129.470], ["M9", 135.320, 119.470], ["M9", 135.320, 124.470], ["M9", 135.320, 129.470], ["M9", 171.720, 119.470], ["M9", 171.720, 124.470], ["M9", 171.720, 129.470], ["M9", 174.320, 119.470], ["M9", 174.320, 124.470], ["M9", 174.320, 129.470], ["M9", 184.720, 119.470], ["M9", 184.720, 124.470], ["M9", 184.720, 129.470], ["M9", 223.720, 119.470], ["M9", 223.720, 124.470], ["M9", 223.720, 129.470], ["M9", 226.320, 119.470], ["M9", 226.320, 124.470], ["M9", 226.320, 129.470], ["M9", 275.720, 119.470], ["M9", 275.720, 124.470], ["M9", 275.720, 129.470], ["M9", 278.320, 119.470], ["M9", 278.320, 124.470], ["M9", 278.320, 129.470], ["M9", 327.720, 119.470], ["M9", 327.720, 124.470], ["M9", 327.720, 129.470], ["M9", 330.320, 119.470], ["M9", 330.320, 124.470], ["M9", 330.320, 129.470], ["M9", 379.720, 119.470], ["M9", 379.720, 124.470], ["M9", 379.720, 129.470], ["M9", 382.320, 119.470], ["M9", 382.320, 124.470], ["M9", 382.320, 129.470], ["M9", 28.720, 219.470], ["M9", 28.720, 224.470], ["M9", 28.720, 229.470], ["M9", 31.320, 219.470], ["M9", 31.320, 224.470], ["M9", 31.320, 229.470], ["M9", 122.320, 219.470], ["M9", 122.320, 224.470], ["M9", 122.320, 229.470], ["M9", 132.720, 219.470], ["M9", 132.720, 224.470], ["M9", 132.720, 229.470], ["M9", 135.320, 219.470], ["M9", 135.320, 224.470], ["M9", 135.320, 229.470], ["M9", 223.720, 219.470], ["M9", 223.720, 224.470], ["M9", 223.720, 229.470], ["M9", 226.320, 219.470], ["M9", 226.320, 224.470], ["M9", 226.320, 229.470], ["M9", 327.720, 219.470], ["M9", 327.720, 224.470], ["M9", 327.720, 229.470], ["M9", 330.320, 219.470], ["M9", 330.320, 224.470], ["M9", 330.320, 229.470]]
sources.VDD_DISP = [["M9", 75.520, 69.470], ["M9", 75.520, 74.470], ["M9", 75.520, 79.470], ["M9", 179.520, 69.470], ["M9", 179.520, 74.470], ["M9", 179.520, 79.470], ["M9", 270.520, 69.470], ["M9", 270.520, 74.470], ["M9", 270.520, 79.470], ["M9", 283.520, 69.470], ["M9", 283.520, 74.470], ["M9", 283.520, 79.470], ["M9", 374.520, 69.470], ["M9", 374.520, 74.470], ["M9", 374.520, 79.470], ["M9", 75.520, 169.470], ["M9", 75.520, 174.470], ["M9", 75.520, 179.470], ["M9", 179.520, 169.470], ["M9", 179.520, 174.470], ["M9", 179.520, 179.470], ["M9", 270.520, 169.470], ["M9", 270.520, 174.470], ["M9", 270.520, 179.470], ["M9", 283.520, 169.470], ["M9", 283.520, 174.470], ["M9", 283.520, 179.470], ["M9", 374.520, 169.470], ["M9", 374.520, 174.470], ["M9", 374.520, 179.470]]
sources.VSS = [["M9", 72.920, 19.470], ["M9", 72.920, 24.470], ["M9", 72.920, 29.470], ["M9", 78.120, 19.470], ["M9", 78.120, 24.470], ["M9", 78.120, 29.470], ["M9", 85.920, 19.470], ["M9", 85.920, 24.470], ["M9", 85.920, 29.470], ["M9", 176.920, 19.470], ["M9", 176.920, 24.470], ["M9", 176.920, 29.470], ["M9", 182.120, 19.470], ["M9", 182.120, 24.470], ["M9", 182.120, 29.470], ["M9", 273.120, 19.470], ["M9", 273.120, 24.470], ["M9", 273.120, 29.470], ["M9", 280.920, 19.470], ["M9", 280.920, 24.470], ["M9", 280.920, 29.470], ["M9", 286.120, 19.470], ["M9", 286.120, 24.470], ["M9", 286.120, 29.470], ["M9", 371.920, 19.470], ["M9", 371.920, 24.470], ["M9", 371.920, 29.470], ["M9", 377.120, 19.470], ["M9", 377.120, 24.470], ["M9", 377.120, 29.470], ["M9", 384.920, 19.470], ["M9", 384.920, 24.470], ["M9", 384.920, 29.470], ["M9", 20.920, 69.470], ["M9", 20.920, 74.470], ["M9", 20.920, 79.470], ["M9", 26.120, 69.470], ["M9", 26.120, 74.470], ["M9", 26.120, 79.470], ["M9", 33.920, 69.470], ["M9", 33.920, 74.470], ["M9", 33.920, 79.470], ["M9", 124.920, 69.470], ["M9", 124.920, 74.470], ["M9", 124.920, 79.470], ["M9", 130.120, 69.470], ["M9", 130.120, 74.470], ["M9", 130.120, 79.470], ["M9", 221.120, 69.470], ["M9", 221.120, 74.470], ["M9", 221.120, 79.470], ["M9", 228.920, 69.470], ["M9", 228.920, 74.470], ["M9", 228.920, 79.470], ["M9", 234.120, 69.470], ["M9", 234.120, 74.470], ["M9", 234.120, 79.470], ["M9", 325.120, 69.470], ["M9", 325.120, 74.470], ["M9", 325.120, 79.470], ["M9", 332.920, 69.470], ["M9", 332.920, 74.470], ["M9", 332.920, 79.470], ["M9", 20.920, 169.470], ["M9", 20.920, 174.470], ["M9", 20.920, 179.470], ["M9", 26.120, 169.470], ["M9", 26.120, 174.470], ["M9", 26.120, 179.470], ["M9", 33.920, 169.470], ["M9", 33.920, 174.470], ["M9", 33.920, 179.470], ["M9", 124.920, 169.470], ["M9", 124.920, 174.470], ["M9", 124.920, 179.470], ["M9", 130.120, 169.470], ["M9", 130.120, 174.470], ["M9", 130.120, 179.470], ["M9", 221.120, 169.470], ["M9", 221.120, 174.470], ["M9", 221.120, 179.470], ["M9", 228.920, 169.470], ["M9", 228.920, 174.470], ["M9", 228.920, 179.470], ["M9", 234.120, 169.470], ["M9", 234.120, 174.470], ["M9", 234.120, 179.470], ["M9", 325.120, 169.470], ["M9", 325.120, 174.470], ["M9", 325.120, 179.470], ["M9", 332.920, 169.470], ["M9", 332.920, 174.470], ["M9", 332.920, 179.470], ["M9", 72.920, 219.470], ["M9", 72.920, 224.470], ["M9", 72.920, 229.470], ["M9", 78.120, 219.470], ["M9", 78.120, 224.470], ["M9", 78.120, 229.470], ["M9", 85.920, 219.470], ["M9", 85.920, 224.470], ["M9", 85.920, 229.470], ["M9", 176.920, 219.470], ["M9", 176.920, 224.470], ["M9", 176.920, 229.470], ["M9", 182.120, 219.470], ["M9", 182.120, 224.470], ["M9", 182.120, 229.470], ["M9", 273.120, 219.470], ["M9", 273.120, 224.470], ["M9", 273.120, 229.470], ["M9", 280.920, 219.470], ["M9", 280.920, 224.470], ["M9", 280.920, 229.470], ["M9", 286.120, 219.470], ["M9", 286.120, 224.470], ["M9", 286.120, 229.470], ["M9", 371.920, 219.470], ["M9", 371.920, 224.470], ["M9", 371.920, 229.470], ["M9", 377.120, 219.470], ["M9", 377.120, 224.470], ["M9", 377.120, 229.470], ["M9", 384.920, 219.470], ["M9", 384.920, 224.470], ["M9", 384.920, 229.470]]
