# Port, feedthrough, scan and repair buffers came after the grid was built.
global_connect
