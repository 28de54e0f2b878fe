# supply pins of the buffers that placement and repair have added
global_connect
