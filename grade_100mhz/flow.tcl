# Flow settings of the 100 MHz grade, read after flow/settings.tcl.

# The outline and core of the released products, so that the grade fits their slot with the same
# pins (specification, Floorplan).
set settings::core {10.120 10.880 3455.520 1735.360}
