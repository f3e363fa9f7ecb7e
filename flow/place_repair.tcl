# Setup repair after placement
# The stock placement only repairs slew and load. A setup pass here, ahead of
# legalization, lets the placed database show the timing that the RTL gives.
estimate_parasitics -placement
repair_timing_helper -setup

# Supply pins of the cells that placement made
# Port, scan and repair buffers and the lockup latches come with VDD and VSS on
# no net (9,229 cells on A0's placed database of commit a720124), and the flow
# applies the connection rules only at its final stage.
global_connect
