source flow/sram_clock_pins.tcl
source flow/clock_gates.tcl
