# Supply pins of cells added since the power grid, such as port and repair buffers
global_connect
