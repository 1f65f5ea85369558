source flow/global_route.tcl
source flow/ebsd_hough/partition_antennas.tcl
