# Supplies of the buffers that placement added
global_connect
