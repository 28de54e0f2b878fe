# nets routed again with the changed ones, although no pin of theirs changed
# In every run of the stage on release 1.0's database the router stopped with DRT-1231 at
# gen_lane[0].u_lane/select_destination[8]/SE, on this scan-enable net, when it rerouted the region around it.
net6524
