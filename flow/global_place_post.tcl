# After global placement
source flow/port_buffers.tcl
source flow/scan_stitch.tcl
