# Port buffers come in during global placement: put their supply pins on the grid
global_connect
