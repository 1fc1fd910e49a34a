# Written by the top floorplan (flow/muon_sorter/pdn.tcl) from its mesh. Copied to signoff/ for sign-off.
[power]
sources.VDD = [["M9", 15.720, 25.410], ["M9", 15.720, 30.410], ["M9", 15.720, 35.410], ["M9", 18.320, 25.410], ["M9", 18.320, 30.410], ["M9", 18.320, 35.410], ["M9", 109.320, 25.410], ["M9", 109.320, 30.410], ["M9", 109.320, 35.410], ["M9", 119.720, 25.410], ["M9", 119.720, 30.410], ["M9", 119.720, 35.410], ["M9", 122.320, 25.410], ["M9", 122.320, 30.410], ["M9", 122.320, 35.410], ["M9", 262.720, 25.410], ["M9", 262.720, 30.410], ["M9", 262.720, 35.410], ["M9", 265.320, 25.410], ["M9", 265.320, 30.410], ["M9", 265.320, 35.410], ["M9", 366.720, 25.410], ["M9", 366.720, 30.410], ["M9", 366.720, 35.410], ["M9", 369.320, 25.410], ["M9", 369.320, 30.410], ["M9", 369.320, 35.410], ["M9", 15.720, 125.410], ["M9", 15.720, 130.410], ["M9", 15.720, 135.410], ["M9", 18.320, 125.410], ["M9", 18.320, 130.410], ["M9", 18.320, 135.410], ["M9", 67.720, 125.410], ["M9", 67.720, 130.410], ["M9", 67.720, 135.410], ["M9", 70.320, 125.410], ["M9", 70.320, 130.410], ["M9", 70.320, 135.410], ["M9", 109.320, 125.410], ["M9", 109.320, 130.410], ["M9", 109.320, 135.410], ["M9", 119.720, 125.410], ["M9", 119.720, 130.410], ["M9", 119.720, 135.410], ["M9", 122.320, 125.410], ["M9", 122.320, 130.410], ["M9", 122.320, 135.410], ["M9", 158.720, 125.410], ["M9", 158.720, 130.410], ["M9", 158.720, 135.410], ["M9", 161.320, 125.410], ["M9", 161.320, 130.410], ["M9", 161.320, 135.410], ["M9", 171.720, 125.410], ["M9", 171.720, 130.410], ["M9", 171.720, 135.410], ["M9", 210.720, 125.410], ["M9", 210.720, 130.410], ["M9", 210.720, 135.410], ["M9", 213.320, 125.410], ["M9", 213.320, 130.410], ["M9", 213.320, 135.410], ["M9", 223.720, 125.410], ["M9", 223.720, 130.410], ["M9", 223.720, 135.410], ["M9", 262.720, 125.410], ["M9", 262.720, 130.410], ["M9", 262.720, 135.410], ["M9", 265.320, 125.410], ["M9", 265.320, 130.410], ["M9", 265.320, 135.410], ["M9", 314.720, 125.410], ["M9", 314.720, 130.410], ["M9", 314.720, 135.410], ["M9", 317.320, 125.410], ["M9", 317.320, 130.410], ["M9", 317.320, 135.410], ["M9", 366.720, 125.410], ["M9", 366.720, 130.410], ["M9", 366.720, 135.410], ["M9", 369.320, 125.410], ["M9", 369.320, 130.410], ["M9", 369.320, 135.410], ["M9", 408.320, 125.410], ["M9", 408.320, 130.410], ["M9", 408.320, 135.410], ["M9", 418.720, 125.410], ["M9", 418.720, 130.410], ["M9", 418.720, 135.410], ["M9", 421.320, 125.410], ["M9", 421.320, 130.410], ["M9", 421.320, 135.410], ["M9", 15.720, 225.410], ["M9", 15.720, 230.410], ["M9", 15.720, 235.410], ["M9", 18.320, 225.410], ["M9", 18.320, 230.410], ["M9", 18.320, 235.410], ["M9", 109.320, 225.410], ["M9", 109.320, 230.410], ["M9", 109.320, 235.410], ["M9", 119.720, 225.410], ["M9", 119.720, 230.410], ["M9", 119.720, 235.410], ["M9", 122.320, 225.410], ["M9", 122.320, 230.410], ["M9", 122.320, 235.410], ["M9", 262.720, 225.410], ["M9", 262.720, 230.410], ["M9", 262.720, 235.410], ["M9", 265.320, 225.410], ["M9", 265.320, 230.410], ["M9", 265.320, 235.410], ["M9", 366.720, 225.410], ["M9", 366.720, 230.410], ["M9", 366.720, 235.410], ["M9", 369.320, 225.410], ["M9", 369.320, 230.410], ["M9", 369.320, 235.410]]
sources.VDD_DISP = [["M9", 62.520, 75.410], ["M9", 62.520, 80.410], ["M9", 62.520, 85.410], ["M9", 166.520, 75.410], ["M9", 166.520, 80.410], ["M9", 166.520, 85.410], ["M9", 309.520, 75.410], ["M9", 309.520, 80.410], ["M9", 309.520, 85.410], ["M9", 322.520, 75.410], ["M9", 322.520, 80.410], ["M9", 322.520, 85.410], ["M9", 413.520, 75.410], ["M9", 413.520, 80.410], ["M9", 413.520, 85.410], ["M9", 62.520, 175.410], ["M9", 62.520, 180.410], ["M9", 62.520, 185.410], ["M9", 166.520, 175.410], ["M9", 166.520, 180.410], ["M9", 166.520, 185.410], ["M9", 309.520, 175.410], ["M9", 309.520, 180.410], ["M9", 309.520, 185.410], ["M9", 322.520, 175.410], ["M9", 322.520, 180.410], ["M9", 322.520, 185.410], ["M9", 413.520, 175.410], ["M9", 413.520, 180.410], ["M9", 413.520, 185.410]]
sources.VSS = [["M9", 59.920, 25.410], ["M9", 59.920, 30.410], ["M9", 59.920, 35.410], ["M9", 65.120, 25.410], ["M9", 65.120, 30.410], ["M9", 65.120, 35.410], ["M9", 72.920, 25.410], ["M9", 72.920, 30.410], ["M9", 72.920, 35.410], ["M9", 163.920, 25.410], ["M9", 163.920, 30.410], ["M9", 163.920, 35.410], ["M9", 169.120, 25.410], ["M9", 169.120, 30.410], ["M9", 169.120, 35.410], ["M9", 215.920, 25.410], ["M9", 215.920, 30.410], ["M9", 215.920, 35.410], ["M9", 221.120, 25.410], ["M9", 221.120, 30.410], ["M9", 221.120, 35.410], ["M9", 312.120, 25.410], ["M9", 312.120, 30.410], ["M9", 312.120, 35.410], ["M9", 319.920, 25.410], ["M9", 319.920, 30.410], ["M9", 319.920, 35.410], ["M9", 410.920, 25.410], ["M9", 410.920, 30.410], ["M9", 410.920, 35.410], ["M9", 416.120, 25.410], ["M9", 416.120, 30.410], ["M9", 416.120, 35.410], ["M9", 423.920, 25.410], ["M9", 423.920, 30.410], ["M9", 423.920, 35.410], ["M9", 13.120, 75.410], ["M9", 13.120, 80.410], ["M9", 13.120, 85.410], ["M9", 20.920, 75.410], ["M9", 20.920, 80.410], ["M9", 20.920, 85.410], ["M9", 111.920, 75.410], ["M9", 111.920, 80.410], ["M9", 111.920, 85.410], ["M9", 117.120, 75.410], ["M9", 117.120, 80.410], ["M9", 117.120, 85.410], ["M9", 215.920, 75.410], ["M9", 215.920, 80.410], ["M9", 215.920, 85.410], ["M9", 221.120, 75.410], ["M9", 221.120, 80.410], ["M9", 221.120, 85.410], ["M9", 260.120, 75.410], ["M9", 260.120, 80.410], ["M9", 260.120, 85.410], ["M9", 267.920, 75.410], ["M9", 267.920, 80.410], ["M9", 267.920, 85.410], ["M9", 273.120, 75.410], ["M9", 273.120, 80.410], ["M9", 273.120, 85.410], ["M9", 358.920, 75.410], ["M9", 358.920, 80.410], ["M9", 358.920, 85.410], ["M9", 364.120, 75.410], ["M9", 364.120, 80.410], ["M9", 364.120, 85.410], ["M9", 371.920, 75.410], ["M9", 371.920, 80.410], ["M9", 371.920, 85.410], ["M9", 13.120, 175.410], ["M9", 13.120, 180.410], ["M9", 13.120, 185.410], ["M9", 20.920, 175.410], ["M9", 20.920, 180.410], ["M9", 20.920, 185.410], ["M9", 111.920, 175.410], ["M9", 111.920, 180.410], ["M9", 111.920, 185.410], ["M9", 117.120, 175.410], ["M9", 117.120, 180.410], ["M9", 117.120, 185.410], ["M9", 215.920, 175.410], ["M9", 215.920, 180.410], ["M9", 215.920, 185.410], ["M9", 221.120, 175.410], ["M9", 221.120, 180.410], ["M9", 221.120, 185.410], ["M9", 260.120, 175.410], ["M9", 260.120, 180.410], ["M9", 260.120, 185.410], ["M9", 267.920, 175.410], ["M9", 267.920, 180.410], ["M9", 267.920, 185.410], ["M9", 273.120, 175.410], ["M9", 273.120, 180.410], ["M9", 273.120, 185.410], ["M9", 358.920, 175.410], ["M9", 358.920, 180.410], ["M9", 358.920, 185.410], ["M9", 364.120, 175.410], ["M9", 364.120, 180.410], ["M9", 364.120, 185.410], ["M9", 371.920, 175.410], ["M9", 371.920, 180.410], ["M9", 371.920, 185.410], ["M9", 59.920, 225.410], ["M9", 59.920, 230.410], ["M9", 59.920, 235.410], ["M9", 65.120, 225.410], ["M9", 65.120, 230.410], ["M9", 65.120, 235.410], ["M9", 72.920, 225.410], ["M9", 72.920, 230.410], ["M9", 72.920, 235.410], ["M9", 163.920, 225.410], ["M9", 163.920, 230.410], ["M9", 163.920, 235.410], ["M9", 169.120, 225.410], ["M9", 169.120, 230.410], ["M9", 169.120, 235.410], ["M9", 215.920, 225.410], ["M9", 215.920, 230.410], ["M9", 215.920, 235.410], ["M9", 221.120, 225.410], ["M9", 221.120, 230.410], ["M9", 221.120, 235.410], ["M9", 312.120, 225.410], ["M9", 312.120, 230.410], ["M9", 312.120, 235.410], ["M9", 319.920, 225.410], ["M9", 319.920, 230.410], ["M9", 319.920, 235.410], ["M9", 410.920, 225.410], ["M9", 410.920, 230.410], ["M9", 410.920, 235.410], ["M9", 416.120, 225.410], ["M9", 416.120, 230.410], ["M9", 416.120, 235.410], ["M9", 423.920, 225.410], ["M9", 423.920, 230.410], ["M9", 423.920, 235.410]]
