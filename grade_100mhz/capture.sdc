# The capture mode of the 100 MHz grade is that of the 85 MHz products: both clocks at 40 ns.
source [file join [file dirname [info script]] .. constraints capture.sdc]
