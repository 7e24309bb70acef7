# After global placement

# Stitch the chains by location
source flow/scan_stitch.tcl

# Add the spare cells, which join no chain
source flow/spares.tcl
