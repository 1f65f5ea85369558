source flow/global_route.tcl
source flow/hough_part/input_antennas.tcl
