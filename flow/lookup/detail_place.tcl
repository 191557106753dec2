# Cells added since the grid was built (port, repair and scan-enable buffers) get their supplies here.
global_connect
